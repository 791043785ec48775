# the block's own timing at its port registers, at one corner, on the database and SPEF that
# the timing models come from, with the signed-off constraints of the functional mode
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict create ss [concat $::env(LIBS_SS) $::env(LIBS_SS_SLVT)] ff $::env(LIBS_FF)]
foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/$::env(HANDOFF).odb
read_spef $::env(BUILD)/$::env(HANDOFF).spef
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)

proc worst_end {side direction port} {
  set ends [find_timing_paths $direction $port -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  return [lindex $ends 0]
}

set handle [open $::env(COMPARE_FACTS) w]
puts $handle "corner $corner"
puts $handle [format "insertion_mean_ps %.2f" [mean_clock_arrival vclk]]

# a port without a path (the clocks and the test controls under case analysis) is left out
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach side {max min} {
    set end [worst_end $side [expr {$input ? "-from" : "-to"}] $port]
    if {$end eq ""} {
      continue
    }
    set register [get_full_name [get_property $end [expr {$input ? "endpoint" : "startpoint"}]]]
    puts $handle [format "port %s %s %s %.2f %s" $name [expr {$input ? "in" : "out"}] $side [get_property $end slack] $register]
  }
}
close $handle
puts "views_compare: [exec grep -c ^port $::env(COMPARE_FACTS)] port checks at $corner"
