# one ECO round on a routed database (FINAL_FROM): repaired where its extracted timing
# misses at either corner, then written as the next stage's database, DEF and netlist
# (FINAL_TO). the first round also balances the routed tree (FINAL_BALANCE); the second
# repairs what the first round's new wires left, and writes what sign-off reads.
# extract_parasitics drops the router's patches, so this session never extracts: it reads
# the parasitics that extract.tcl wrote from the input database in a session of its own
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set_thread_count $::env(THREADS)
set from $::env(FINAL_FROM)
set to $::env(FINAL_TO)
read_stage_corners $from
read_rules
set_layer_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_rule_padding
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $::rules_trunk_layers -]
set block [ord::get_db_block]

# extracted parasitics of the routed block at both corners. the kit has one set of
# extraction rules, so both corners read the same file
foreach corner {ss ff} {
  read_spef -corner $corner $build/$from.spef
}

proc worst_slacks {} {
  set slacks {}
  foreach corner {ss ff} {
    lappend slacks [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]
  }
  return $slacks
}

# the ECO: hold buffers and setup repair on the extracted timing, the new and moved cells
# legalised with the others locked, their nets routed again, then fill and supplies
proc eco_round {} {
  global block reports to
  remove_fillers
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend fixed $inst
    }
  }
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
  }
  set places_before {}
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  # the routed tree's early sink groups, on the extracted parasitics with the clock mux's
  # select held for vclk: the estimate that balanced the tree put the memory clock pins
  # of the coefficient buffer 25 to 35 ps below the registers (final-1)
  if {$::env(FINAL_BALANCE)} {
    set_case_analysis 0 [get_ports test_mode]
    set balance [delay_early_groups $::env(ECO_BALANCE_WINDOW_PS) 1 $::env(CTS_BALANCE_BUFFER) 0 clkbuf_eco_balance_]
    unset_case_analysis [get_ports test_mode]
    puts "$to: $balance balance buffers"
  }
  # the shift mode's budgets on the video ports, which the flow's constraints give only on
  # vclk, so that hold repair sees the ports' shift-mode hold too (final-1 missed it by up
  # to 12.4 ps at SS)
  set scan_side [at_mean_arrival scan_clk]
  set video_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
  set video_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
  set_input_delay {*}$scan_side -max 2000 -add_delay $video_inputs
  set_input_delay {*}$scan_side -min 0 -add_delay $video_inputs
  set_output_delay {*}$scan_side -max 2000 -add_delay $video_outputs
  set_output_delay {*}$scan_side -min 0 -add_delay $video_outputs
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  set_flow_dont_use 1
  set_dont_use [get_lib_cells {*/BUFx* */INVx* */CKINV*}]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
  unset_dont_use [get_lib_cells {*/BUFx* */INVx* */CKINV*}]
  set_flow_dont_use
  # only new and resized cells move in legalisation
  foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # wires of nets whose pins changed, or whose cells moved or changed size, are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "$to: $changed nets routed again"
  global_route -end_incremental -congestion_report_file $reports/${to}_congestion.rpt
  detailed_route -output_drc $reports/${to}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  connect_supplies $to
}

write_corner_slacks $reports/${to}_input_slacks.txt
lassign [worst_slacks] ss_setup ss_hold ff_setup ff_hold
set handle [open $reports/${to}_eco.txt w]
if {$ss_setup < 0 || $ss_hold < 0 || $ff_setup < 0 || $ff_hold < 0} {
  puts $handle "eco yes"
  close $handle
  eco_round
} else {
  puts $handle "eco no"
  close $handle
  puts "$to: $from meets setup and hold at both corners; no ECO"
}

# the database before any extraction of the new wires
write_stage $to
write_def $build/$to.def
write_verilog $build/$to.v
check_antennas -report_file $reports/${to}_antenna.txt
report_area $reports/${to}_area.txt
