source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set stage $::env(STAGE)
read_stage $stage
set_layer_parasitics
read_sdc constraints/$::env(TOP).$mode.sdc
estimate_parasitics -placement

set file $reports/${stage}_timing_$mode.txt
set handle [open $file w]
puts $handle "mode $mode"
puts $handle [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]

# worst endpoint of each top-level unit
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [$path_end pin]]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list [expr {[$path_end slack] * 1e12}] $name]
  }
}
dict for {unit item} $worst {
  puts $handle [format "unit %-24s worst_slack_ps %8.1f endpoint %s" $unit [lindex $item 0] [lindex $item 1]]
}
close $handle
report_checks -path_delay max -group_path_count 3 > $reports/${stage}_paths_$mode.txt
puts [exec cat $file]
