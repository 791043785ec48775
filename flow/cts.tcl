source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set_thread_count $::env(THREADS)
read_stage_corners place
read_rules
set_layer_parasitics
set_flow_dont_use
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $::rules_trunk_layers -]
set_rule_padding
set block [ord::get_db_block]

# cells before the tree, to count what the stage adds
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# memory clock pins off the tree: the builder would give the memories a macro tree of their
# own, clocked well ahead of the registers, and hold repair would pay for the difference
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend memory_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $memory_clocks] memory clock pins held off the tree"

# one tree from the clock mux for vclk and scan_clk. clusters of 16 registers within 25 um:
# larger clusters left long leaf wires in the memory channels. the builder balances gated
# branches coarsely; the balance step below evens them out
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -repair_clock_nets

# legal places for the tree buffers, then the built tree's arrivals
set_propagated_clock [all_clocks]
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_builder_skew.txt

# memory clock pins on the register tree at the level whose measured arrival lies nearest the
# registers' median, then delay buffers for the early sink groups, so that all sinks lie in
# one window (clock_balance.tcl). the clock mux's select is held for vclk while the arrivals
# are measured: left free, the select's own input delay reaches the clock pins through the
# mux as a data arrival and hides the clock's
set_case_analysis 0 [get_ports test_mode]
set median [percentile [sink_arrivals] 0.5]
set index 0
foreach item $memory_clocks {
  lassign $item iterm old_net
  incr index
  hang_memory $iterm $old_net $index $median $::env(CTS_MEMORY_LEVELS) $::env(CTS_MEMORY_BUFFER)
}
set balance_buffers [delay_early_groups $::env(CTS_BALANCE_WINDOW_PS) $::env(CTS_BALANCE_ROUNDS) $::env(CTS_BALANCE_BUFFER)]
puts "cts: $balance_buffers balance buffers"
unset_case_analysis [get_ports test_mode]
detailed_placement

# scan chains stitched again by clock leaf, now that the leaves are final (flow/scan.tcl)
source $::env(FLOW_DIR)/scan.tcl
restitch_by_leaf 8

# port budgets at the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
write_corner_slacks $reports/cts_tree_slacks.txt

# setup repair, then hold repair at both corners with the kit's hold buffers alone: the
# other buffers are barred for this step so that every hold fix is a delay cell
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
repair_hold_fully cts $::env(HOLD_MARGIN_PS) 20

# legal places for the repair cells, with the padding
detailed_placement
# no optimize_mirroring: its choice among flips of equal gain follows memory addresses, so
# one input gave three placements in three runs (1 to 3 cells flipped) and two equal ones
# without it, at 1.4% more wire and the same setup (+10.4 against +10.2 ps; trials pl1 to pl7)
check_placement -verbose
connect_supplies cts

# reports
estimate_parasitics -placement
write_corner_slacks $reports/cts_flow_slacks.txt
report_area $reports/cts_area.txt
set tree 0
set hold 0
set other 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {[string match HB* $master]} {
    incr hold
  } elseif {$output ne "NULL" && $output ne "" && [$output getSigType] eq "CLOCK"} {
    incr tree
  } else {
    incr other
  }
}
set handle [open $reports/cts_cells.txt w]
puts $handle "tree_cells $tree"
puts $handle "hold_buffers $hold"
puts $handle "other_added_cells $other"
close $handle
puts [exec cat $reports/cts_cells.txt]
# slew, capacitance and fanout misses, one kind a call. one run of this openroad stopped on
# the three flags together (STA-0562 on a flag it lists), so a failed call is written into the
# report in place of its list rather than ending the stage; sign-off judges these limits
set handle [open $reports/cts_electrical.txt w]
foreach kind {-max_slew -max_capacitance -max_fanout} {
  sta::redirect_string_begin
  set failed [catch {report_check_types $kind -violators} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $handle "$kind: report_check_types failed: $message"
  } else {
    puts $handle "$kind: [string trim $text]"
  }
}
close $handle

write_stage cts
