source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $::env(THREADS)
read_stage pdn
read_rules
set_layer_parasitics
set_flow_dont_use
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

# product rule: one site each side of scan flops, full adders and complex gates
set_placement_padding -masters $::rules_padding_masters -left $::rules_padding_sites -right $::rules_padding_sites

# global placement, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains by location, now that the flops have places
stitch_scan_chains 8

# port buffers, tie cells and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_design -slew_margin 20 -cap_margin 20

# legal places with the padding
detailed_placement
# no optimize_mirroring: its choice among flips of equal gain follows memory addresses, so
# one input gave three placements in three runs (1 to 3 cells flipped) and two equal ones
# without it, at 1.4% more wire and the same setup (+10.4 against +10.2 ps; trials pl1 to pl7)
check_placement -verbose

# supplies of the cells that repair added; any supply pin left open fails the stage
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "place: $open_supplies supply pins are unconnected"
}

# reports
estimate_parasitics -placement
report_area $reports/place_area.txt
set handle [open $reports/place_flow_timing.txt w]
puts $handle "worst_setup_slack_ps [sta::worst_slack -max]"
puts $handle "total_negative_slack_ps [sta::total_negative_slack -max]"
close $handle
report_checks -path_delay max -group_path_count 5 > $reports/place_flow_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_stage place
write_def $build/place.def
