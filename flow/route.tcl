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
# the clock ports' nets first in layer assignment (flow/clock_route.tcl): in route-3 the vclk
# port net found M5 full beside a memory's pin edge and ran on M3 and M4 there
source $::env(FLOW_DIR)/clock_route.tcl
constrain_clock_routes $::env(ROUTE_CLOSE_STRAP_BANDS)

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

# the tree balanced again on the global route's wires, with the clock mux's select held for
# vclk. the placement estimate that balanced it at the tree stage put the coefficient
# memories' clock pins 80 to 95 ps later than the routed tree did (route-3), and a balance on
# the routed parasitics left its new buffers' nets without wires while hold was repaired
# (final-2: hold -3.4 ps at FF). balanced here, the detailed route wires every buffer and
# the extracted timing holds the balance
source $::env(FLOW_DIR)/clock_balance.tcl
set_case_analysis 0 [get_ports test_mode]
set balance [delay_early_groups $::env(CTS_BALANCE_WINDOW_PS) $::env(CTS_BALANCE_ROUNDS) $::env(CTS_BALANCE_BUFFER) global_route clkbuf_route_balance_]
unset_case_analysis [get_ports test_mode]
puts "route: $balance balance buffers at global route"
write_corner_slacks $reports/grt_balance_slacks.txt

# repair on the global route's wires: setup where it misses, hold always with the margin at
# both corners, then the changed nets routed again globally. the balance's edits leave nets
# marked for a new estimate that the global-route estimate does not clear, and repair_timing
# then stops with EST-0104 (inconsistent parasitics state); a placement estimate clears them,
# and the global-route estimate is made again once the incremental route is open
estimate_parasitics -placement
global_route -start_incremental
estimate_parasitics -global_routing
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
}
repair_hold_fully route $::env(ROUTE_HOLD_MARGIN_PS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
write_corner_slacks $reports/grt_repair_slacks.txt

# clock trunks laid by the flow once the tree is balanced and repaired, before any signal net
# is routed in detail (flow/trunk_route.tcl). the detailed router lays a trunk pin's access
# anywhere in its 0.57 um global-route cell and leaves its guides for short jogs below M5
# (789 pieces beyond pin access in final-6, runs/trunk-trials.rst). laid here as special
# wiring, the trunks are fixed shapes that the global and detailed routers keep and route
# around; the signal nets are then routed globally again around them
source $::env(FLOW_DIR)/trunk_route.tcl
trunk_route_lay $build/route_trunks.json
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion_trunks.rpt -verbose} message]} {
  write_db $build/route_failed.odb
  error "route: global route around the laid trunks failed ($message); congestion map in $reports/route_congestion_trunks.rpt"
}
write_guides $build/route.guide

# the kit's technology lef has no antenna rules; the check stands so that a rule would show
check_antennas -report_file $reports/route_antenna_grt.txt

# detailed route within the routing layers set above
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

# the trunks become ordinary wiring again, so that extraction, the DEF and the rule report
# see them as routed wires of their nets
trunk_route_release $build/route_trunks.json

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
