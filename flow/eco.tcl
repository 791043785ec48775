# the closing stage: one ECO round on the final stage's routed database (ECO_FROM) for the
# misses that the final stage leaves, written as the hand-off database (ECO_TO):
# - each via that a trunk's route lays twice at one place is laid once (flow/trunk_vias.py);
#   sign-off's routing check reads the second cut as a cut short
# - a pin whose slew lies above the limit less the ECO's slew margin gets a buffer at its
#   net's driver, since the chains stitched again by clock leaf after the tree
#   (flow/scan.tcl) can leave long scan hops without one (final-7: 0.3596 ns at a scan
#   input, limit 0.32 ns)
# - an endpoint whose hold lies below the ECO's margin on the extracted timing gets a delay
#   cell at its own pin, then setup below 0 and hold below the margin are repaired
# the round runs where any of the last three misses. its timing is read from the input
# database's parasitics (flow/extract.tcl), and a changed net is estimated from its global
# route, as in the final stage, whose procedures this stage uses
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(THREADS)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_stage_corners $from
read_rules
set_layer_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_rule_padding
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $::rules_trunk_layers -]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_route.tcl
constrain_clock_routes $::env(ROUTE_CLOSE_STRAP_BANDS)
source $::env(FLOW_DIR)/trunk_route.tcl

# the procedures of flow/final.tcl (read_extracted, estimate_changed_nets, neighbour_nets,
# route_eco_nets, marker_nets, clear_marked_wires), defined here without running that
# stage's commands, so that both ECO stages run one copy of them
proc source_procedures {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set command ""
  set defined 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^proc\s} $command]} {
      uplevel #0 $command
      incr defined
    }
    set command ""
  }
  if {$defined == 0} {
    error "eco: no procedure found in $file"
  }
  return $defined
}
source_procedures $::env(FLOW_DIR)/final.tcl
read_extracted

# the trunks' routes with each via laid once: the nets whose route changes get their wiring
# again from the new paths. every changed net must hold exactly the input file's shapes
# before, and the new file's after
proc trunk_vias_once {from_file to_file} {
  set block [ord::get_db_block]
  puts [exec $::env(PYTHON) $::env(FLOW_DIR)/trunk_vias.py --routes $from_file --out $to_file]
  set before [trunk_route_read $from_file]
  set after [trunk_route_read $to_file]
  set changed 0
  dict for {name route} $after {
    set old [dict get $before $name]
    if {[trunk_route_file_shapes $old] eq [trunk_route_file_shapes $route]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [trunk_route_wire_shapes $net] ne [trunk_route_file_shapes $old]} {
      error "eco: the wiring of $name differs from $from_file"
    }
    odb::dbWire_destroy [$net getWire]
    trunk_route_encode $net [dict get $route paths]
    if {[trunk_route_wire_shapes $net] ne [trunk_route_file_shapes $route]} {
      error "eco: the new wiring of $name differs from $to_file"
    }
    incr changed
  }
  puts "eco: $changed trunk nets laid again with each via once"
  return $changed
}

# the smallest slack over limit of slew and capacitance at any pin, at either corner, for
# the stage's record
proc electrical_slack_ratio {} {
  set slew [sta::max_slew_check_slack_limit]
  set capacitance [sta::max_capacitance_check_slack_limit]
  puts [format "eco: worst slack over limit %.3f for slew and %.3f for capacitance" $slew $capacitance]
  return [expr {min($slew, $capacitance)}]
}

# pins whose slew lies above the limit (ps), from the timer's report: the limit is set on the
# design for the rest of the session, so that later repairs keep to it too. every line
# that names a violation must be read
proc slew_violators {limit_ps} {
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      error "eco: cannot read the slew report line '$line'"
    }
    dict set pins $name 1
  }
  return [dict keys $pins]
}

# a buffer at the driver of each net whose loads' slew lies above the limit (ps), driving
# all of those loads: the driver then sees a short wire, and the buffer drives the long one.
# a weak driver on a long net puts every load over the limit (release build final-9: a
# memory enable register's QN with a scan input 372 ps and two gates 299 ps), so one
# buffer takes every load of the net that is over.
# returns the number of buffers
proc buffer_slew_violators {limit_ps buffer_cell} {
  set loads [dict create]
  foreach name [slew_violators $limit_ps] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend loads [get_full_name $net] $pin
  }
  set count 0
  dict for {net_name pins} $loads {
    set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
    if {$driver eq ""} {
      error "eco: the net $net_name of a slew violator has no driving pin"
    }
    incr count
    add_cell_before_pin $pins $buffer_cell eco_slew_$count [place_before_pin [sta::sta_to_db_pin $driver]]
    puts "eco: buffer at the driver [get_full_name $driver] for [llength $pins] loads of $net_name"
  }
  return $count
}

# a place (um) for a new cell in front of a pin: the pin itself, or for a memory's pin a
# point 3 um outside the memory's nearest edge, since the legaliser stops with a floating
# point exception on a point inside a macro (first run of this stage, at wd_in[10])
proc place_before_pin {iterm} {
  lassign [$iterm getAvgXY] - x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set gap [dbu 3.0]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
  }
  return [list [microns $x] [microns $y]]
}

# the legaliser's grid, built once by a detailed placement with every placed cell locked,
# which moves no cell: without it the resizer's insert_buffer stopped with a floating point
# exception in the legaliser (pointOffMacro) once the global route was open (first runs of
# this stage on final-7, and a probe on the placed database, where the same call passed
# after this placement)
proc open_legaliser {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# a cell of the given master in front of load pins of one net, which move to a new net that
# the cell drives, placed at the location (um); the ECO's legalisation moves it to a free
# site. the pins' new net is read back from the database: each pin must be on it, and its
# driver must be a cell of the master
proc add_cell_before_pin {pins master_name name location} {
  set old_nets {}
  foreach pin $pins {
    lappend old_nets [[sta::sta_to_db_pin $pin] getNet]
  }
  insert_buffer -buffer_cell $master_name -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
  # every load must now hang on one new net, driven by the new cell alone
  set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set drivers {}
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach pin $pins old_net $old_nets {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne $new_net || $net eq $old_net || $drivers ne [list $master_name]} {
      error "eco: no $master_name in front of [get_full_name $pin] (drivers: $drivers)"
    }
  }
}

# the names of the nets that the snapshot holds and whose pins changed since; a new net has
# no section in the input's SPEF
proc changed_net_names {snapshot} {
  lassign $snapshot cells_before nets_before members_before
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $members_before $name] && [dict get $members_before $name] ne [net_members $net]} {
      lappend names $name
    }
  }
  return $names
}

# the resizer's estimates again after the inserted cells, as in the probe that passed;
# the extracted parasitics then replace the estimate on every net whose pins did not change.
# a net whose pins changed keeps its name, and the input's SPEF would give it the wire and
# loads that it had before the edit: on final-9 a slew buffer took a long scan hop off a
# memory enable register's output, the stale SPEF kept the hop's load on it, and the round
# read hold at the memory's ce_in at +8.0 ps where the extraction after it read -13.3 ps
# at FF. such nets keep the estimate from their global route (flow/spef_without.py)
proc estimate_again {snapshot} {
  global build from
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set names [changed_net_names $snapshot]
  set list_file $build/${from}_changed_nets.txt
  set handle [open $list_file w]
  puts $handle [join $names \n]
  close $handle
  set spef $build/${from}_unchanged.spef
  exec $::env(PYTHON) $::env(FLOW_DIR)/spef_without.py $build/$from.spef --nets $list_file --out $spef
  puts "eco: [llength $names] changed nets keep their estimate"
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# worst setup slack (ps) of the paths that end at a pin
proc setup_slack_at {pin} {
  set worst 1e6
  foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

# a delay cell at the pin of each endpoint whose hold lies below the margin (ps) on the
# extracted timing, where its setup slack at the pin leaves room for it. the repair's own
# estimate reads a changed net from its global route, which gave more capacitance than
# the extraction: in final-7's ECO a hold buffer on the next load of a memory input's
# register slowed that input by 15 ps on the estimate, so the input was left at -5.9 ps
# (it read +9.1 ps) and no cell went in front of it. returns the number of cells
proc mend_extracted_hold {stage margin_ps setup_room_ps} {
  set count 0
  foreach item [hold_endpoints_below $margin_ps] {
    lassign $item name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts [format "%s: hold endpoint %s (%.1f ps) is a port; left to the repair" $stage $name $slack]
      continue
    }
    set setup [setup_slack_at $pin]
    if {$setup < $setup_room_ps} {
      puts [format "%s: no delay cell before %s (hold %.1f ps, setup %.1f ps)" $stage $name $slack $setup]
      continue
    }
    incr count
    add_cell_before_pin $pin [lindex $::env(HOLD_BUFFERS) 1] ${stage}_hold_extracted_$count [place_before_pin [sta::sta_to_db_pin $pin]]
    puts [format "%s: delay cell before %s (hold %.1f ps, setup %.1f ps, extracted)" $stage $name $slack $setup]
  }
  return $count
}

# cells and the pins of each net before the round, to find what it changed
proc block_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  set members [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
    dict set members [$net getName] [net_members $net]
  }
  return [list $cells $nets $members]
}

# the instance pins of a net, sorted: an inserted buffer keeps a net's pin count (its input
# takes the place of the load it drives), but not its pins
proc net_members {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}

# legalisation with every cell placed before the repair locked, so that only new and resized
# cells move
proc place_changed_cells {fixed} {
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
}

# wires of the nets whose pins changed, whose cells moved or changed size, or that lie beside
# a changed cell, are destroyed for the router; returns their count
proc clear_changed_wires {snapshot} {
  lassign $snapshot cells_before nets_before
  set block [ord::get_db_block]
  set touched [dict create]
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [neighbour_nets $changed_cells $::env(ECO_NEIGHBOUR_UM)] {
    dict set touched $name 1
  }
  set cleared 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr cleared
    }
  }
  puts "eco: [llength $changed_cells] cells new or changed, $cleared nets routed again"
  return $cleared
}

# the round: delay cells at the endpoints below the hold margin and buffers for the slew
# violators, both on the extracted timing, then setup repair and hold repair to the margin
# with changed nets estimated; the changed cells legalised and their nets routed with the
# trunks held
proc closing_round {trunk_file} {
  global block build reports to
  trunk_route_hold $trunk_file
  remove_fillers
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend fixed $inst
    }
  }
  set snapshot [block_snapshot]
  estimate_changed_nets
  open_legaliser
  # the endpoints below the margin are read on the extracted timing, before any change
  set_flow_dont_use 1
  mend_extracted_hold $to $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_MEND_SETUP_PS)
  set_flow_dont_use
  buffer_slew_violators $::env(ECO_SLEW_LIMIT_PS) $::env(ECO_SLEW_BUFFER)
  estimate_again $snapshot
  if {[sta::worst_slack -corner ss -max] < 0 || [sta::worst_slack -corner ff -max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_last_gasp
  }
  repair_hold_fully $to $::env(ECO_HOLD_MARGIN_PS)
  write_corner_slacks $reports/${to}_repair_slacks.txt
  place_changed_cells $fixed
  clear_changed_wires $snapshot
  global_route -end_incremental -congestion_report_file $reports/${to}_congestion.rpt
  route_eco_nets $reports/${to}_drc.rpt
  # markers left after the route: the named nets and their neighbours at the pins are routed
  # once more from their guides
  set marked [marker_nets $reports/${to}_drc.rpt]
  if {[llength $marked] > 0} {
    set cleared [clear_marked_wires $marked]
    puts "eco: [llength $marked] nets named by markers; $cleared wires removed, routed again"
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $reports/${to}_congestion_2.rpt
    route_eco_nets $reports/${to}_drc.rpt
  }
  filler_placement $::env(FILL_CELLS)
  # the trunks' obstructions go before the placement check, which fails on a cell whose pin
  # layer they cover
  trunk_route_release $trunk_file
  check_placement -verbose
  connect_supplies $to
}

set trunk_file $build/${to}_trunks.json
trunk_vias_once $build/route_trunks.json $trunk_file

write_corner_slacks $reports/${to}_input_slacks.txt
lassign [worst_slacks] ss_setup ss_hold ff_setup ff_hold
set slew_pins [llength [slew_violators $::env(ECO_SLEW_LIMIT_PS)]]
set electrical [electrical_slack_ratio]
set margin $::env(ECO_HOLD_MARGIN_PS)
set handle [open $reports/${to}_eco.txt w]
puts $handle "slew_pins_above_${::env(ECO_SLEW_LIMIT_PS)}_ps $slew_pins"
puts $handle [format "electrical_slack_over_limit %.3f" $electrical]
if {$slew_pins > 0 || $ss_setup < 0 || $ss_hold < $margin || $ff_setup < 0 || $ff_hold < $margin} {
  puts $handle "eco yes"
  close $handle
  closing_round $trunk_file
} else {
  puts $handle "eco no"
  close $handle
  puts "$to: $from meets setup, hold with the margin and the electrical limits; no round"
}

# the database before any extraction of the new wires
write_stage $to
write_def $build/$to.def
write_verilog $build/$to.v
check_antennas -report_file $reports/${to}_antenna.txt
report_area $reports/${to}_area.txt
