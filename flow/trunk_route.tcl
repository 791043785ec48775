# clock trunks laid by the flow before the detailed route of the signal nets. the router
# lays a trunk pin's access anywhere in its 0.57 um global-route cell and leaves its guides
# for short jogs below M5 (runs/trunk-trials.rst), so every trunk net gets its pin access
# stacks and its M5 and M6 wires from flow/trunk_route.py, held as special wiring that the
# routers keep. the geometry goes to a file, from which it is released to ordinary wiring
# for extraction and held again for a later detailed route

proc trunk_route_python {args} {
  if {[catch {exec $::env(PYTHON) $::env(FLOW_DIR)/trunk_route.py {*}$args 2>@1} output]} {
    error "trunk_route: flow/trunk_route.py [lindex $args 0] failed:\n$output"
  }
  return $output
}

# trunk nets: clock nets of the clock ports that drive only tree cells
proc trunk_route_nets {block} {
  if {[info procs trace_clock_nets] eq ""} {
    source $::env(FLOW_DIR)/clock_nets.tcl
  }
  set nets {}
  foreach item [trace_clock_nets $block {vclk scan_clk}] {
    lassign $item net leaf
    if {!$leaf} {
      lappend nets $net
    }
  }
  return $nets
}

proc trunk_route_json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc trunk_route_box {box} {
  return "[$box xMin], [$box yMin], [$box xMax], [$box yMax]"
}

# layers that the pre-route touches and must keep clear of
proc trunk_route_layer {layer} {
  return [expr {$layer ne "NULL" && [$layer getName] in {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5}}]
}

# facts for flow/trunk_route.py: trunk pins, cell geometry by master, placed cells, supply
# wires and vias, port shapes of other nets and routing obstructions, in database units
proc trunk_route_facts {block nets file} {
  set out [open $file w]
  puts $out "{\"dbu\": [$block getDbUnitsPerMicron],"
  set die [$block getDieArea]
  puts $out "\"die\": \[[trunk_route_box $die]\],"

  # trunk nets and their pins. a cell pin's shapes come from its master, a port's from its pins
  set entries {}
  set trunk_names {}
  foreach net $nets {
    dict set trunk_names [$net getName] 1
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins "{\"name\": [trunk_route_json_string $name], \"cell\": \[[trunk_route_box [$inst getBBox]]\]}"
    }
    foreach bterm [$net getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[trunk_route_layer [$box getTechLayer]]} {
            lappend shapes "\[\"[[$box getTechLayer] getName]\", [trunk_route_box $box]\]"
          }
        }
      }
      lappend pins "{\"name\": [trunk_route_json_string [$bterm getName]], \"cell\": null, \"shapes\": \[[join $shapes {, }]\]}"
    }
    lappend entries "{\"name\": [trunk_route_json_string [$net getName]], \"pins\": \[[join $pins {, }]\]}"
  }
  puts $out "\"nets\": \[[join $entries ",\n"]\],"

  # placed cells and macros, and the geometry of their masters
  set masters {}
  set entries {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] $master
    lassign [$inst getOrigin] x y
    lappend entries "\[[trunk_route_json_string [$inst getName]], \"[$master getName]\", $x, $y, \"[$inst getOrient]\", [trunk_route_box [$inst getBBox]]\]"
  }
  puts $out "\"insts\": \[[join $entries ",\n"]\],"
  set entries {}
  dict for {name master} $masters {
    set terms {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[trunk_route_layer [$box getTechLayer]]} {
            lappend shapes "\[\"[[$box getTechLayer] getName]\", [trunk_route_box $box]\]"
          }
        }
      }
      lappend terms "[trunk_route_json_string [$mterm getName]]: \[[join $shapes {, }]\]"
    }
    set shapes {}
    foreach box [$master getObstructions] {
      if {[trunk_route_layer [$box getTechLayer]]} {
        lappend shapes "\[\"[[$box getTechLayer] getName]\", [trunk_route_box $box]\]"
      }
    }
    lappend entries "\"$name\": {\"size\": \[[$master getWidth], [$master getHeight]\], \"pins\": {[join $terms {, }]}, \"obs\": \[[join $shapes {, }]\]}"
  }
  puts $out "\"masters\": {[join $entries ",\n"]},"

  # special wiring of every other net: straps and rails as boxes, vias by name and place.
  # the m1 rails are left out, since the stacks add no m1 metal outside their own pins
  set obstacles {}
  set vias {}
  set via_defs {}
  foreach net [$block getNets] {
    if {[dict exists $trunk_names [$net getName]]} {
      continue
    }
    set owner [trunk_route_json_string [$net getName]]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set name [$via getName]
          if {![dict exists $via_defs $name]} {
            dict set via_defs $name [trunk_route_via_def $via]
          }
          if {[dict get $via_defs $name] ne ""} {
            lassign [$box getViaXY] x y
            lappend vias "\[$owner, \"$name\", $x, $y\]"
          }
        } elseif {[trunk_route_layer [$box getTechLayer]] && [[$box getTechLayer] getName] ne "M1"} {
          lappend obstacles "\[\"[[$box getTechLayer] getName]\", [trunk_route_box $box], $owner\]"
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[trunk_route_layer [$box getTechLayer]]} {
            lappend obstacles "\[\"[[$box getTechLayer] getName]\", [trunk_route_box $box], $owner\]"
          }
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[trunk_route_layer [$box getTechLayer]]} {
      lappend obstacles "\[\"[[$box getTechLayer] getName]\", [trunk_route_box $box], \"obstruction\"\]"
    }
  }
  puts $out "\"obstacles\": \[[join $obstacles ",\n"]\],"
  puts $out "\"vias\": \[[join $vias ",\n"]\],"
  set entries {}
  dict for {name shapes} $via_defs {
    if {$shapes ne ""} {
      lappend entries "\"$name\": \[$shapes\]"
    }
  }
  puts $out "\"via_defs\": {[join $entries ",\n"]}"
  puts $out "}"
  close $out
  return [llength $nets]
}

# a via's shapes on the pre-route's layers, one bounding box per layer: the cut arrays of
# the supply vias count as one block of cuts. empty for a via above M6
proc trunk_route_via_def {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {![trunk_route_layer $layer]} {
      continue
    }
    set name [$layer getName]
    if {[dict exists $boxes $name]} {
      lassign [dict get $boxes $name] x0 y0 x1 y1
      dict set boxes $name [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes {}
  dict for {name box} $boxes {
    lappend shapes "\[\"$name\", [join $box {, }]\]"
  }
  return [join $shapes {, }]
}

# routes of a file as a dict: net name to {wires vias paths}. the lines are read as text,
# not as tcl lists, since net names may hold backslashes and brackets
proc trunk_route_read {file} {
  if {![file exists $file]} {
    error "trunk_route: no route file $file"
  }
  set routes [dict create]
  set name ""
  foreach line [split [trunk_route_python lines --routes $file] \n] {
    if {[regexp {^net (.+)$} $line -> name]} {
      dict set routes $name [dict create wires {} vias {} paths {}]
    } elseif {[regexp {^wire (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> layer x0 y0 x1 y1]} {
      dict with routes $name {lappend wires "$layer $x0 $y0 $x1 $y1"}
    } elseif {[regexp {^via (\S+) (-?\d+) (-?\d+)$} $line -> via x y]} {
      dict with routes $name {lappend vias "via $via $x $y"}
    } elseif {[regexp {^(path M\d|branch|point|cut) (.+)$} $line -> kind rest]} {
      dict with routes $name {lappend paths [concat $kind $rest]}
    } elseif {$line ne ""} {
      error "trunk_route: cannot read the line '$line' of $file"
    }
  }
  if {[dict size $routes] == 0} {
    error "trunk_route: $file holds no net"
  }
  return $routes
}

# shapes as sorted text: "LAYER x0 y0 x1 y1" for wires and "via NAME x y" for vias
proc trunk_route_file_shapes {route} {
  return [lsort [concat [dict get $route wires] [dict get $route vias]]]
}

proc trunk_route_special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        lappend shapes "via [[$box getTechVia] getName] $x $y"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

proc trunk_route_wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set point [$shape cget -point]
        lappend shapes "via [[$box getTechVia] getName] [$point getX] [$point getY]"
      } else {
        lappend shapes "[[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

# paths of a net's wire that start on their own rather than at a junction. a trunk is laid
# as one path and its branches, so more than one start means a piece of wire that the
# extraction does not join to the rest of the net
proc trunk_route_path_starts {net} {
  set starts 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {true} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH} {
      incr starts
    }
  }
  return $starts
}

# special wiring of one net from its route. the net is marked special and loses its global
# route guides, so that global_route gives it none and detailed_route keeps its wires.
# global_route reads the special wiring of supply nets only, so each wire also gets a
# routing obstruction of its own box, which takes its tracks from the global route's capacity
proc trunk_route_special {net route} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net FIXED]
  foreach wire [dict get $route wires] {
    lassign $wire layer x0 y0 x1 y1
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  foreach via [dict get $route vias] {
    lassign $via - name x y
    odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
  }
  $net setSpecial
  $net clearGuides
}

# ordinary wiring of one net from its paths: the M6 spine first, then from each of its
# points a V5 and the M5 run through the V4s on that track, then each pin's stack from its
# V4. every point and every via is a junction, named by its layer and place, that a later
# path starts from. a via is named by the layer it leaves to, so that a branch that leaves
# a via laid by an earlier path is joined to that via in the wire, as the extraction needs
proc trunk_route_encode {net paths} {
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set layer ""
  foreach step $paths {
    set rest [lassign $step kind]
    switch $kind {
      path {
        lassign $rest layer x y
        $encoder newPath [$tech findLayer $layer] ROUTED
        dict set junctions "$layer $x $y" [$encoder addPoint $x $y]
      }
      branch {
        lassign $rest layer x y
        if {![dict exists $junctions "$layer $x $y"]} {
          error "trunk_route: [$net getName] branches on $layer at $x $y, which is no point of its wiring"
        }
        $encoder newPath [dict get $junctions "$layer $x $y"] ROUTED
      }
      point {
        lassign $rest x y
        dict set junctions "$layer $x $y" [$encoder addPoint $x $y]
      }
      cut {
        set via [$tech findVia [lindex $rest 0]]
        set junction [$encoder addTechVia $via]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        dict set junctions "$layer $x $y" $junction
      }
    }
  }
  $encoder end
}

# plan, check and lay every trunk net as special wiring. reads BUILD/rules.json, TECH_LEF
# and the kit's make_tracks.tcl; writes the routes to file and its facts and technology
# beside it (FILE_facts.json, FILE_tech.json)
proc trunk_route_lay {file} {
  set start [clock seconds]
  set block [ord::get_db_block]
  set nets [trunk_route_nets $block]
  foreach net $nets {
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
      error "trunk_route: [$net getName] already has wires; the pre-route goes before detailed routing"
    }
  }
  set base [file rootname $file]
  trunk_route_facts $block $nets ${base}_facts.json
  trunk_route_python tech --tech-lef $::env(TECH_LEF) --tracks $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl --out ${base}_tech.json
  set inputs [list --tech ${base}_tech.json --rules $::env(BUILD)/rules.json --facts ${base}_facts.json]
  puts [trunk_route_python plan {*}$inputs --out $file]
  puts [trunk_route_python check {*}$inputs --routes $file]

  set routes [trunk_route_read $file]
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $routes $name]} {
      error "trunk_route: $file has no route for $name"
    }
    trunk_route_special $net [dict get $routes $name]
    if {[trunk_route_special_shapes $net] ne [trunk_route_file_shapes [dict get $routes $name]]} {
      error "trunk_route: the special wiring of $name differs from $file"
    }
  }
  puts "trunk_route: [llength $nets] trunk nets laid as special wiring in [expr {[clock seconds] - $start}] s"
}

# the special wiring of the file's nets to ordinary wiring, for extraction, the rule
# report and write_def. every net is compared with the file before any is changed, and the
# released wiring must give exactly the same shapes
proc trunk_route_release {file} {
  set block [ord::get_db_block]
  set routes [trunk_route_read $file]
  dict for {name route} $routes {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk_route: $name of $file is not in the block"
    }
    if {![$net isSpecial] || [$net getWire] ne "NULL" || [trunk_route_special_shapes $net] ne [trunk_route_file_shapes $route]} {
      error "trunk_route: the special wiring of $name differs from $file"
    }
  }
  trunk_route_remove_obstructions $routes
  dict for {name route} $routes {
    set net [$block findNet $name]
    set before [trunk_route_special_shapes $net]
    $net destroySWires
    $net clearSpecial
    trunk_route_encode $net [dict get $route paths]
    if {[trunk_route_wire_shapes $net] ne $before} {
      error "trunk_route: the released wiring of $name differs from its special wiring"
    }
    set starts [trunk_route_path_starts $net]
    if {$starts != 1} {
      error "trunk_route: the released wiring of $name has $starts unjoined paths, not 1"
    }
  }
  puts "trunk_route: [dict size $routes] trunk nets released to ordinary wiring"
}

# the routing obstructions that trunk_route_special laid over the routes' wires. each wire
# must have its own, so that a block held or laid from another file stops here
proc trunk_route_remove_obstructions {routes} {
  set block [ord::get_db_block]
  set boxes [dict create]
  dict for {name route} $routes {
    foreach wire [dict get $route wires] {
      dict incr boxes $wire
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[dict exists $boxes $key] && [dict get $boxes $key] > 0} {
      dict incr boxes $key -1
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  dict for {key count} $boxes {
    if {$count != 0} {
      error "trunk_route: the routing obstruction over the trunk wire $key is missing"
    }
  }
  return $removed
}

# the ordinary wiring of the file's nets back to special wiring, before a detailed route
# on a routed block. the wiring of every net must equal the file before any is changed
proc trunk_route_hold {file} {
  set block [ord::get_db_block]
  set routes [trunk_route_read $file]
  dict for {name route} $routes {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk_route: $name of $file is not in the block"
    }
    if {[$net isSpecial] || [trunk_route_wire_shapes $net] ne [trunk_route_file_shapes $route]} {
      error "trunk_route: the wiring of $name differs from $file"
    }
  }
  dict for {name route} $routes {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    trunk_route_special $net $route
    if {[trunk_route_special_shapes $net] ne [trunk_route_file_shapes $route]} {
      error "trunk_route: the special wiring of $name differs from $file"
    }
  }
  puts "trunk_route: [dict size $routes] trunk nets held as special wiring"
}
