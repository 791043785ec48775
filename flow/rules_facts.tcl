# facts of a routed block for flow/rules.py: json writers, the wire pieces and via boxes of a
# net and the clock nets traced from the clock ports with their pins and wires.
# flow/rules_export.tcl writes the whole report's facts with them
proc json_rect {box} {
  return [format {[%.4f, %.4f, %.4f, %.4f]} [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

# a pin: the lowest routing layer of its shapes, its box and the box of its cell (none for a port)
proc json_pin {layer box cell} {
  set cell_rect [expr {$cell eq "" ? "null" : [json_rect $cell]}]
  return "{\"layer\": \"$layer\", \"rect\": [json_rect $box], \"cell\": $cell_rect}"
}

proc lowest_routing_layer {layers} {
  set lowest ""
  foreach layer $layers {
    if {[$layer getType] eq "ROUTING" && ($lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel])} {
      set lowest $layer
    }
  }
  return [expr {$lowest eq "" ? "" : [$lowest getName]}]
}

# wire segments of a routed net as {layer rect}
proc net_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      lappend segments [list [[$shape cget -layer] getName] [json_rect $box]]
    }
  }
  return $segments
}

# boxes of a via on one layer as json rects. a tech via and a block via both hold their
# boxes about the via's origin, which lies at x y (dbu). each via's boxes are read once
proc via_layer_rects {via x y layer} {
  if {![info exists ::via_layer_boxes($via,$layer)]} {
    set ::via_layer_boxes($via,$layer) {}
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
        lappend ::via_layer_boxes($via,$layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set rects {}
  foreach box $::via_layer_boxes($via,$layer) {
    lassign $box x0 y0 x1 y1
    lappend rects [format {[%.4f, %.4f, %.4f, %.4f]} [microns [expr {$x + $x0}]] [microns [expr {$y + $y0}]] \
      [microns [expr {$x + $x1}]] [microns [expr {$y + $y1}]]]
  }
  return $rects
}

# the boxes on one layer of every via of a net, in its routing and its special wiring, as
# {via rect}. net_segments leaves vias out, and a via's enclosure can reach past the wire it
# lands on, or lie where no wire of that layer is
proc net_via_shapes {net layer} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {![$box isVia]} {
          continue
        }
        # the shape is the via's bounding box over all its layers; the point is its origin
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set point [$shape cget -point]
        foreach rect [via_layer_rects $via [$point getX] [$point getY] $layer] {
          lappend shapes [list [$via getName] $rect]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach rect [via_layer_rects $via $x $y $layer] {
        lappend shapes [list [$via getName] $rect]
      }
    }
  }
  return $shapes
}

# routing layers of the technology, lowest first, as json strings
proc json_routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers "\"[$layer getName]\""
    }
  }
  return $layers
}

# clock nets from the clock ports (clock_nets.tcl). a trunk drives no register or macro
# clock pin, only tree cells. each pin comes with the lowest layer of its shapes and the box
# of its cell, from which rules.py measures pin access
proc clock_net_facts {block ports} {
  set clock_nets {}
  foreach item [trace_clock_nets $block $ports] {
    lassign $item net leaf
    set pins {}
    foreach iterm [$net getITerms] {
      set pin_layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend pin_layers [$box getTechLayer]
          }
        }
      }
      # a macro pin is reached from outside the macro, so it gets no cell box
      set inst [$iterm getInst]
      set cell [expr {[[$inst getMaster] isBlock] ? "" : [$inst getBBox]}]
      lappend pins [json_pin [lowest_routing_layer $pin_layers] [$iterm getBBox] $cell]
    }
    foreach bterm [$net getBTerms] {
      set pin_layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [$box getTechLayer]
        }
      }
      lappend pins [json_pin [lowest_routing_layer $pin_layers] [$bterm getBBox] ""]
    }
    set segments {}
    foreach segment [net_segments $net] {
      lappend segments "{\"layer\": \"[lindex $segment 0]\", \"rect\": [lindex $segment 1]}"
    }
    lappend clock_nets "{\"net\": [json_string [$net getName]], \"trunk\": [expr {$leaf ? "false" : "true"}], \"pins\": [json_list $pins], \"segments\": [json_list $segments]}"
  }
  return $clock_nets
}
