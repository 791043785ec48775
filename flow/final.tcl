# the final stage: one ECO round on the routed database (FINAL_FROM), repaired where its
# extracted timing misses at either corner, then written as the next stage's database, DEF
# and netlist (FINAL_TO). the tree was balanced before detailed routing, so the round changes
# no clock net. extract_parasitics drops the router's patches, so this session never
# extracts: it reads the parasitics that extract.tcl wrote from the input database in a
# session of its own
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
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
source $::env(FLOW_DIR)/clock_route.tcl
constrain_clock_routes $::env(ROUTE_CLOSE_STRAP_BANDS)
source $::env(FLOW_DIR)/trunk_route.tcl

# extracted parasitics of the routed block at both corners. the kit has one set of
# extraction rules, so both corners read the same file
proc read_extracted {} {
  global build from
  foreach corner {ss ff} {
    read_spef -corner $corner $build/$from.spef
  }
}
read_extracted

# wires for every net the repair changes: the global route is opened for incremental
# changes and estimated first, so that a net whose pins change gets a wire estimated from its
# new global route (final-2 repaired hold while its new clock buffers' nets had no wires, and
# missed by 3.4 ps at FF). the extracted parasitics then replace the estimate on every routed
# net. a placement estimate comes first: edits made before the repair (the fill removed)
# leave nets marked for a new estimate that the global-route estimate does not clear, and
# repair_timing then stops with EST-0104 (inconsistent parasitics state)
proc estimate_changed_nets {} {
  estimate_parasitics -placement
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_extracted
}

proc worst_slacks {} {
  set slacks {}
  foreach corner {ss ff} {
    lappend slacks [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]
  }
  return $slacks
}

# signal nets of the cells that lie within the distance (um) of any of the given cells,
# found by binning the given cells' boxes by row band
proc neighbour_nets {cells distance} {
  set block [ord::get_db_block]
  set reach [dbu $distance]
  set band [dbu 2.0]
  set bins {}
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set b [expr {$y0 / $band}]} {$b <= $y1 / $band} {incr b} {
      dict lappend bins $b [list $x0 $y0 $x1 $y1]
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    for {set b [expr {[$box yMin] / $band}]} {$b <= [$box yMax] / $band && !$near} {incr b} {
      if {![dict exists $bins $b]} {
        continue
      }
      foreach area [dict get $bins $b] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# the detailed route of an ECO. on a routed block it can stop with DRT-1231 (a pin without
# an access point) on a net that the ECO did not touch, where the pin's old wires leave no
# access (closure run final-4: an SE pin of a scan flop beside a new hold buffer). the
# wires of every net on that pin's cell are then destroyed and the route is run again, so
# that the router computes the cell's access afresh; up to four times. the router writes the
# pin's name to the log only, so the stage's log is read for it
proc route_eco_nets {report} {
  global build to
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1} message]} {
      return
    }
    if {$attempt == 5 || ![string match "*DRT-1231*" $message]} {
      error $message
    }
    set handle [open $build/logs/$to.log]
    set pin_name ""
    foreach line [split [read $handle] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $handle
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$to: DRT-1231 names a pin whose cell is not found: $pin_name"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "$to: DRT-1231 on $pin_name; $cleared wires of its cell's nets removed, route $attempt repeated"
  }
}

# signal nets that the detailed router's marker report names
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set block [ord::get_db_block]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name 1
      }
    }
  }
  close $handle
  return [dict keys $nets]
}

# the wires of the named nets and of every net with a cell on them (their neighbours at the
# pins, where the markers of an ECO's route lie) are destroyed, so that the router lays them
# again from their guides; returns how many wires were removed
proc clear_marked_wires {names} {
  set block [ord::get_db_block]
  set clear {}
  foreach name $names {
    set net [$block findNet $name]
    dict set clear $name 1
    foreach iterm [$net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        set neighbour [$other getNet]
        if {$neighbour ne "NULL" && [$neighbour getSigType] ni {POWER GROUND CLOCK}} {
          dict set clear [$neighbour getName] 1
        }
      }
    }
  }
  set removed 0
  foreach name [dict keys $clear] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

# the ECO: hold buffers and setup repair on the extracted timing, the new and moved cells
# legalised with the others locked, their nets routed again, then fill and supplies
proc eco_round {} {
  global block build reports to
  # the clock trunks laid before the route stage's detailed route are held as special wiring
  # while the ECO routes, so that the router keeps them as laid (flow/trunk_route.tcl)
  trunk_route_hold $build/route_trunks.json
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
  estimate_changed_nets
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_hold_fully $to $::env(ECO_HOLD_MARGIN_PS)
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
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  # the nets of the cells beside a new or changed cell are routed again too, so that the
  # router lays their pin access afresh next to the new cell (the closure run final-4 first
  # stopped with DRT-1231 on a pin whose old wires left it no access point)
  foreach name [neighbour_nets $changed_cells $::env(ECO_NEIGHBOUR_UM)] {
    dict set touched $name 1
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
  route_eco_nets $reports/${to}_drc.rpt
  # markers left after the ECO's route: the wires of the nets that the markers name are
  # removed with those of their neighbours, and routed once more (a second route on top of
  # the old wires kept 86 M1 and M2 markers in trial final-3)
  set marked [marker_nets $reports/${to}_drc.rpt]
  if {[llength $marked] > 0} {
    set cleared [clear_marked_wires $marked]
    puts "$to: [llength $marked] nets named by markers; $cleared wires removed, routed again"
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $reports/${to}_congestion_2.rpt
    route_eco_nets $reports/${to}_drc.rpt
  }
  filler_placement $::env(FILL_CELLS)
  # the trunks' obstructions go before the placement check, which fails on a cell whose pin
  # layer they cover (the clock gates' M2 clock pins under their own trunk's stack)
  trunk_route_release $build/route_trunks.json
  check_placement -verbose
  connect_supplies $to
}

write_corner_slacks $reports/${to}_input_slacks.txt
lassign [worst_slacks] ss_setup ss_hold ff_setup ff_hold
set handle [open $reports/${to}_eco.txt w]
# the round runs where setup misses or hold lies below the ECO's margin at either corner
set margin $::env(ECO_HOLD_MARGIN_PS)
if {$ss_setup < 0 || $ss_hold < $margin || $ff_setup < 0 || $ff_hold < $margin} {
  puts $handle "eco yes"
  close $handle
  eco_round
} else {
  puts $handle "eco no"
  close $handle
  puts "$to: $from meets setup, and hold with the margin, at both corners; no ECO"
}

# the database before any extraction of the new wires
write_stage $to
write_def $build/$to.def
write_verilog $build/$to.v
check_antennas -report_file $reports/${to}_antenna.txt
report_area $reports/${to}_area.txt
