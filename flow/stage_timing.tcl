source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)

# one corner a session, since several in one session mix their clock latencies
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict create ss [concat $::env(LIBS_SS) $::env(LIBS_SS_SLVT)] ff $::env(LIBS_FF) tt $::env(LIBS_TT)]
foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/$stage.odb
set_layer_parasitics

# the tree is built: clocks propagate and port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/$::env(TOP).$mode.sdc

# as in the placement timing: scan shift holds the clock gates' test enables at 0 in this
# session alone, so that the gated clocks propagate
if {$mode eq "shift"} {
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins [get_full_name $inst]/SE]
  }
}

# the tree is estimated from placement. a routed block is timed on its extracted
# parasitics from the stage's SPEF (flow/extract.tcl): extract_parasitics fills the
# database alone and gives the timer nothing
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(BUILD)/$stage.spef
}

set file $reports/${stage}_timing_${mode}_${corner}.txt
set handle [open $file w]
puts $handle "mode $mode corner $corner"
puts $handle [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "total_negative_setup_slack_ps %.1f" [sta::total_negative_slack -max]]
puts $handle [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
puts $handle [format "total_negative_hold_slack_ps %.1f" [sta::total_negative_slack -min]]

# clock arrival at every sink: register clock pins and the memories' clock pins. clock gates
# are no sinks; the registers behind them are
set late {}
set early {}
set slews {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name clk
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/$pin_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    continue
  }
  lappend late [list $arrival [get_full_name $pin] [$master isBlock]]
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  lappend early [get_property $pin arrival_min_rise]
}
set late [lsort -real -index 0 $late]
set count [llength $late]
if {$count > 0} {
  set total 0.0
  set macro_arrivals {}
  foreach item $late {
    set total [expr {$total + [lindex $item 0]}]
    if {[lindex $item 2]} {
      lappend macro_arrivals [lindex $item 0]
    }
  }
  set early [lsort -real $early]
  puts $handle "clock_sinks $count"
  puts $handle [format "insertion_delay_mean_ps %.1f" [expr {$total / $count}]]
  puts $handle [format "insertion_delay_min_ps %.1f" [lindex $late 0 0]]
  puts $handle [format "insertion_delay_max_ps %.1f" [lindex $late end 0]]
  puts $handle [format "skew_late_ps %.1f" [expr {[lindex $late end 0] - [lindex $late 0 0]}]]
  puts $handle [format "skew_early_ps %.1f" [expr {[lindex $early end] - [lindex $early 0]}]]
  # the sharpest edge that sign-off asks for at a clock pin; in ps, as the sdc's unit
  set slews [lsort -real -index 0 $slews]
  puts $handle [format "clock_slew_max_ps %.1f" [lindex $slews end 0]]
  puts $handle "clock_slew_max_pin [lindex $slews end 1]"
  puts $handle "earliest_sink [lindex $late 0 1]"
  puts $handle "latest_sink [lindex $late end 1]"
  if {[llength $macro_arrivals] > 0} {
    set macro_arrivals [lsort -real $macro_arrivals]
    puts $handle "macro_sinks [llength $macro_arrivals]"
    puts $handle [format "macro_insertion_min_ps %.1f" [lindex $macro_arrivals 0]]
    puts $handle [format "macro_insertion_max_ps %.1f" [lindex $macro_arrivals end]]
  }
}
close $handle
report_checks -path_delay max -group_path_count 3 > $reports/${stage}_paths_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 3 > $reports/${stage}_paths_${mode}_${corner}_hold.txt
puts [exec cat $file]
