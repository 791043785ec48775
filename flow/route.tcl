source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(THREADS)
read_stage_corners cts
read_rules
set_layer_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_rule_padding

# clock trunks on the product rule's layers. the router keeps clock nets on the clock layers
# by their type; the tree builder types its own nets, and the port nets, the clock mux's
# output and the builder's delay nets get the type here (in route-2 the vclk port net ran
# 25 um on M3 and M4)
source $::env(FLOW_DIR)/clock_nets.tcl
set typed 0
foreach item [trace_clock_nets [ord::get_db_block] {vclk scan_clk}] {
  set net [lindex $item 0]
  if {[$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
    incr typed
  }
}
puts "route: $typed clock nets typed CLOCK"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $::rules_trunk_layers -]

# capacity kept back for pin access and vias, layer by layer
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route; overflow stops the stage and leaves the congestion map
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
  write_db $build/route_failed.odb
  error "route: global route failed ($message); congestion map in $reports/route_congestion.rpt"
}
estimate_parasitics -global_routing
write_corner_slacks $reports/grt_flow_slacks.txt

# repair at global route only where it misses, then route the changed nets again
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  set_flow_dont_use 1
  set_dont_use [get_lib_cells {*/BUFx* */INVx* */CKINV*}]
  repair_timing -hold -hold_margin 0
  unset_dont_use [get_lib_cells {*/BUFx* */INVx* */CKINV*}]
  set_flow_dont_use
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  write_corner_slacks $reports/grt_repair_slacks.txt
}
write_guides $build/route.guide

# the kit's technology lef has no antenna rules; the check stands so that a rule would show
check_antennas -report_file $reports/route_antenna_grt.txt

# detailed route within the routing layers set above
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

# antennas on the routed wires
check_antennas -report_file $reports/route_antenna.txt

# the routed block is kept before fill, so that a failure after a long route loses nothing
write_db $build/route_unfilled.odb

# fill every free site, then the supplies of the fill. the placer fills each gap with the
# flavour of its neighbours' implant, so both vts need fillers
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies route

# reports: router markers, area, timing on the routed wires at both corners
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}
set handle [open $reports/route_drc_count.txt w]
puts $handle "router_violations $markers"
close $handle
report_area $reports/route_area.txt

write_stage route
write_def $build/route.def
write_verilog $build/route.v
