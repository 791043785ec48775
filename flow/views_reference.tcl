source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set sdc constraints/$::env(TOP).$mode.sdc

# sign-off times each corner in a session of its own, where the helper takes the register
# nearest the mean clock arrival at that one corner. a view serves every corner, so its
# reference is chosen with sign-off's three corners in one session: the helper then takes the
# register whose largest distance from the mean over the three corners is least
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict create ss [concat $::env(LIBS_SS) $::env(LIBS_SS_SLVT)] tt $::env(LIBS_TT) ff $::env(LIBS_FF)]
set corners [dict keys $libraries]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BUILD)/$::env(HANDOFF).odb

# one extraction serves the three corners, as for the SPEF views; it is read before the
# constraints, as sign-off reads it
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/$::env(HANDOFF).spef
}
set ::clock_tree_built 1
read_sdc $sdc

# opensta passes no rising clock edge through an icg whose test enable is held at 1, so in
# scan shift the gated registers would drop out of the mean. sign-off mends the gates'
# liberty for this; here their test enables are held at 0 instead, which gives the rising
# edge the same arc
if {$mode eq "shift"} {
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins [get_full_name $inst]/SE]
  }
}

set handle [open $::env(REFERENCE) w]
puts $handle "sdc $sdc"
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [at_mean_arrival $name] - - - pin
  if {$pin eq ""} {
    error "views_reference: $name has no propagated arrival at any register in mode $mode"
  }
  puts $handle "reference $name [get_full_name $pin]"

  # the mean and the chosen pin's arrival at each corner, for the view's comment
  set own [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner $corners {
    set pin_ps [sta::time_sta_ui [dict get $own $name $corner]]
    puts $handle [format "arrival %s %s %.2f %.2f" $name $corner [mean_clock_arrival $name $corner] $pin_ps]
  }
}
close $handle
puts [exec cat $::env(REFERENCE)]
