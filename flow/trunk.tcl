# the trunk stage: clock trunk pin access laid again on the routed block (TRUNK_FROM), so
# that no trunk wire lies below the trunk layers beyond pin access, then written as the
# hand-off database (TRUNK_TO).
#
# on the routed block the detailed router lands trunk pins up to a few tenths of a um beyond
# the access that the kit's geometry allows (closure run final-4: 878 of 928 pieces within
# 0.5 um of a pin), because the nearest tracks of the layers above the pin already hold other
# nets' wires when the trunk is routed. each round therefore removes the wires of the failing
# trunk nets and of every signal net with a shape on M2 to M5 inside the windows that their
# access needs, routes the trunk nets alone into the freed tracks (the other removed nets
# are made special for that route, which the router leaves alone), and then routes the
# other removed nets around them. no cell moves and no net changes its pins
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/rules_facts.tcl
set_thread_count $::env(THREADS)
set from $::env(TRUNK_FROM)
set to $::env(TRUNK_TO)
read_stage $from
read_rules
set block [ord::get_db_block]

# the route stage's global routing settings: signal and clock layers, the clock ports' rule
# and the capacity kept back on each layer, for the global routes of the removed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $::rules_trunk_layers -]
source $::env(FLOW_DIR)/clock_route.tcl
constrain_clock_routes $::env(ROUTE_CLOSE_STRAP_BANDS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# fresh guides for every net. the database keeps the guides of the route stage's first
# global route, which the balance and the ECO made stale for the nets that they changed, and
# the detailed router stops on those with DRT-0218 (guide not connected to design). opened
# for incremental work, the global router routes every net, wired or not, and closing it
# writes the guides of all. no cell moves in this stage, so they stay valid in every round
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/${to}_congestion.rpt

# failing trunk nets and the windows that their access needs, from flow/trunk_nets.py, which
# runs the rule report's own check on the clock nets of this session. returns a dict of net
# name to a list of windows in dbu
proc failing_trunks {round} {
  global build block
  set facts $build/${::to}_facts_$round.json
  set handle [open $facts w]
  puts $handle "{\"layers\": [json_list [json_routing_layers]], \"clock_nets\": [json_list [clock_net_facts $block $::env(CLOCK_PORTS)]]}"
  close $handle
  set lines [exec $::env(PYTHON) $::env(FLOW_DIR)/trunk_nets.py --rules $build/rules.json --facts $facts --margin $::env(TRUNK_MARGIN_UM)]
  set found [dict create]
  set pieces 0
  # read as text, not as tcl lists, since net names may hold backslashes
  foreach line [split $lines \n] {
    if {[regexp {^net (\S+) (\d+)$} $line -> name count]} {
      if {[$block findNet $name] eq "NULL"} {
        error "$::to: trunk_nets.py names a net that is not found: $name"
      }
      dict set found $name {}
      incr pieces $count
    } elseif {[regexp {^window (\S+) (\S+) (\S+) (\S+)$} $line -> x0 y0 x1 y1]} {
      dict lappend found $name [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    } else {
      error "$::to: cannot read the line '$line' of trunk_nets.py"
    }
  }
  puts "$::to: round $round, [dict size $found] trunk nets with $pieces pieces beyond pin access"
  return $found
}

# windows binned by 2 um squares, so that each wire shape is compared with few of them
proc window_bins {windows} {
  set size [dbu 2.0]
  set bins [dict create]
  foreach box $windows {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
      for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
        dict lappend bins "$bx,$by" $box
      }
    }
  }
  return $bins
}

# the routing layer of a wire shape, or the bottom layer of a via
proc shape_layer {box layer} {
  if {![$box isVia]} {
    return $layer
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [expr {$via eq "NULL" ? "NULL" : [$via getBottomLayer]}]
}

# signal nets other than the given ones with a wire shape or via on the pin access layers
# (M2 to M5 and the cuts between M1 and M5) inside any window. clock nets are left alone:
# in final-5 the vclk port net, removed as a blocker, came back with M4 jogs 32 um from its
# pins
proc blocking_nets {windows skip} {
  global block
  set size [dbu 2.0]
  set bins [window_bins $windows]
  set layers {M2 M3 M4 M5 V1 V2 V3 V4}
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        set layer [shape_layer $box [$shape cget -layer]]
        if {$layer eq "NULL" || [$layer getName] ni $layers} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        for {set bx [expr {$x0 / $size}]} {!$hit && $bx <= $x1 / $size} {incr bx} {
          for {set by [expr {$y0 / $size}]} {!$hit && $by <= $y1 / $size} {incr by} {
            if {![dict exists $bins "$bx,$by"]} {
              continue
            }
            foreach window [dict get $bins "$bx,$by"] {
              lassign $window wx0 wy0 wx1 wy1
              if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# the detailed route of the removed nets. on a routed block it can stop with DRT-1231 (a pin
# without an access point) where old wires of a neighbouring cell leave the pin no access;
# the wires of every net on the named pin's cell are then removed and the route repeated, up
# to four times. the router names the pin in the log only, so the stage's log is read for it
proc route_removed {report} {
  global block build to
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
    # the log keeps the name's escapes, which the database may or may not hold
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$to: DRT-1231 names a pin whose cell is not found: $pin_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "$to: DRT-1231 on $pin_name; its cell's wires removed, route $attempt repeated"
  }
}

# signal nets that a marker report of the detailed router names
proc marked_nets {report} {
  global block
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        regsub {^net:} $source {} name
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set names $name 1
        }
      }
    }
  }
  close $handle
  return [dict keys $names]
}

# one round: the failing trunks and their blockers lose their wires; the trunks are routed
# first with the blockers special, then the blockers with everything else in place
proc trunk_round {round trunks} {
  global block reports to
  set windows {}
  set skip [dict create]
  dict for {name boxes} $trunks {
    lappend windows {*}$boxes
    dict set skip $name 1
  }
  set blockers [expr {$::env(TRUNK_BLOCKERS) ? [blocking_nets $windows $skip] : {}}]
  foreach name [dict keys $trunks] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach net $blockers {
    odb::dbWire_destroy [$net getWire]
  }
  puts "$to: round $round, [dict size $trunks] trunk nets and [llength $blockers] blocking signal nets removed"
  route_removed $reports/${to}_drc_${round}.rpt
  # markers left: the named nets and their cells' other nets are laid once more
  set marked [marked_nets $reports/${to}_drc_${round}.rpt]
  if {[llength $marked] > 0} {
    set removed 0
    foreach name $marked {
      foreach iterm [[$block findNet $name] getITerms] {
        foreach other [[$iterm getInst] getITerms] {
          set net [$other getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
          }
        }
      }
    }
    puts "$to: round $round, [llength $marked] nets named by markers; $removed wires removed, routed again"
    route_removed $reports/${to}_drc_${round}.rpt
  }
}

# short trunk nets: a trunk net between two tree cells that lie a few um apart has no length
# to run on the trunk layers, and the detailed router joins its pins below them. where the
# two cells sit in adjacent rows the join runs beside one cell, beyond its access (final-4:
# 255 pieces on the balance buffers' nets, whose cells lie 1.1 to 1.9 um apart). the one
# cell is moved beside the other in that cell's row, so that the join lies over the two
# cells; a move needs free sites there and keeps one free site next to a padded cell

# standard cells by row, as a dict of row origin y to a list of {x_low x_high instance}
proc cells_by_row {} {
  global block
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

# the row whose origin lies at y, or NULL
proc row_at {y} {
  global block
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return NULL
}

# whether moving inst to x in the row at y leaves it on free sites inside the row, with a
# free site between it and any padded cell
proc sites_free {rows inst x y} {
  set row [row_at $y]
  if {$row eq "NULL"} {
    return 0
  }
  set width [[$inst getMaster] getWidth]
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
    return 0
  }
  if {![dict exists $rows $y]} {
    return 1
  }
  foreach cell [dict get $rows $y] {
    lassign $cell low high other
    if {$other eq $inst} {
      continue
    }
    if {$high > $x && $low < $x + $width} {
      return 0
    }
    set padded [expr {[[$other getMaster] getName] in $::rules_padding_masters}]
    if {$padded && $high > $x - $site && $low < $x + $width + $site} {
      return 0
    }
  }
  return 1
}

# the two-cell trunk nets among the failing ones whose cells lie within the given distance,
# each moved beside its partner where sites are free; returns the moved instances
proc abut_short_pairs {trunks distance} {
  global block
  set rows [cells_by_row]
  set moved {}
  foreach name [dict keys $trunks] {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set pair {}
    foreach iterm $iterms {
      lappend pair [$iterm getInst]
    }
    lassign $pair first second
    if {[[$first getMaster] isBlock] || [[$second getMaster] isBlock]} {
      continue
    }
    if {[$first getPlacementStatus] ni {PLACED} || [$second getPlacementStatus] ni {PLACED}} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin]) > [dbu $distance]} {
      continue
    }
    # the first free place: either cell to the right or the left of the other, in the other's
    # row, abutting or up to three sites away (0.162 um, within the two cells' M2 reach of
    # 0.082 um each)
    set done 0
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach {mover anchor} [list $second $first $first $second] {
      set box [$anchor getBBox]
      set width [[$mover getMaster] getWidth]
      set places {}
      for {set gap 0} {$gap <= 3} {incr gap} {
        lappend places [expr {[$box xMax] + $gap * $site}] [expr {[$box xMin] - $width - $gap * $site}]
      }
      foreach x $places {
        if {[sites_free $rows $mover $x [$box yMin]]} {
          set old [$mover getBBox]
          dict set rows [$old yMin] [lsearch -all -inline -not -exact -index 2 [dict get $rows [$old yMin]] $mover]
          $mover setOrient [$anchor getOrient]
          $mover setLocation $x [$box yMin]
          dict lappend rows [$box yMin] [list $x [expr {$x + $width}] $mover]
          lappend moved $mover
          set done 1
          break
        }
      }
      if {$done} {
        break
      }
    }
  }
  # every net of a moved cell is routed again
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $moved
}

# nets that the stage before lists for a new route (the grid stage: signal nets that its new
# straps touch), from the first column of a table with a header line
proc listed_nets {file} {
  global block
  set nets {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set name [lindex [split $line \t] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$::to: $file names a net that is not found: $name"
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  close $handle
  return $nets
}

set listed [listed_nets $::env(TRUNK_NETS)]
foreach net $listed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$to: [llength $listed] nets listed by the stage before lose their wires"

# fill comes out while cells move and goes back at the end. the moves run inside an
# incremental global route, so that the moved cells' nets get new guides
remove_fillers
global_route -start_incremental
set moved [abut_short_pairs [failing_trunks 0] $::env(TRUNK_SHORT_UM)]
global_route -end_incremental -congestion_report_file $reports/${to}_congestion_moves.rpt
puts "$to: [llength $moved] cells of short trunk nets moved beside their partners"

set history {}
for {set round 1} {$round <= $::env(TRUNK_ROUNDS)} {incr round} {
  set trunks [failing_trunks $round]
  lappend history [dict size $trunks]
  if {[dict size $trunks] == 0} {
    break
  }
  trunk_round $round $trunks
}
set trunks [failing_trunks final]
set handle [open $reports/${to}_trunks.txt w]
puts $handle "failing trunk nets by round: $history, after the last round: [dict size $trunks]"
foreach name [dict keys $trunks] {
  puts $handle "  $name"
}
close $handle
puts "$to: failing trunk nets by round: $history, after the last round: [dict size $trunks]"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies $to
write_stage $to
write_def $build/$to.def
write_verilog $build/$to.v
check_antennas -report_file $reports/${to}_antenna.txt
report_area $reports/${to}_area.txt
