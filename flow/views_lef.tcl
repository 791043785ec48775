# OpenROAD's abstract of the final block and the facts that flow/views_lef.py finishes it from:
# pins, the supply straps on M8 and M9, and every M7 shape of the block with the M7 boxes of vias
source $::env(FLOW_DIR)/common.tcl
read_db $::env(BUILD)/$::env(HANDOFF).odb
set block [ord::get_db_block]

proc json_rect {box} {
  return [format {[%.4f, %.4f, %.4f, %.4f]} [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# the flow types the clock port nets CLOCK; their pins say so in the abstract
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
  }
}
write_abstract_lef -bloat_occupied_layers $::env(LEF_RAW)

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [format {{"name": %s, "direction": "%s", "use": "%s", "layer": "%s", "rect": %s}} \
        [json_string [$bterm getName]] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] [json_rect $box]]
    }
  }
}

# the top straps, where the chip's grid and bumps meet the block
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend straps [format {{"net": %s, "use": "%s", "layer": "%s", "rect": %s}} \
          [json_string [$net getName]] [$net getSigType] [[$box getTechLayer] getName] [json_rect $box]]
      }
    }
  }
}

# m7 boxes of a via whose origin lies at x y (dbu), as json rects. a tech via and a block via
# both hold their boxes about the origin, and each via's are read once
proc via_m7_rects {via x y} {
  if {![info exists ::via_m7_boxes($via)]} {
    set ::via_m7_boxes($via) {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
        lappend ::via_m7_boxes($via) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set rects {}
  foreach box $::via_m7_boxes($via) {
    lassign $box x0 y0 x1 y1
    lappend rects [format {[%.4f, %.4f, %.4f, %.4f]} [microns [expr {$x + $x0}]] [microns [expr {$y + $y0}]] \
      [microns [expr {$x + $x1}]] [microns [expr {$y + $y1}]]]
  }
  return $rects
}

proc via_m7_shapes {net via x y} {
  set shapes {}
  foreach rect [via_m7_rects $via $x $y] {
    lappend shapes [format {{"net": %s, "via": %s, "rect": %s}} [json_string [$net getName]] [json_string [$via getName]] $rect]
    incr ::m7_via_shapes
  }
  return $shapes
}

# every m7 shape of the block, the m7 enclosures of vias included: the abstract must leave
# the reserved bands open and still cover them all
set m7_shapes {}
set m7_via_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend m7_shapes {*}[via_m7_shapes $net $via $x $y]
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend m7_shapes [format {{"net": %s, "rect": %s}} [json_string [$net getName]] [json_rect $box]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        # a via's shape is its bounding box over all its layers; its point is the origin
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set point [$shape cget -point]
        lappend m7_shapes {*}[via_m7_shapes $net $via [$point getX] [$point getY]]
      } elseif {[[$shape cget -layer] getName] eq "M7"} {
        lappend m7_shapes [format {{"net": %s, "rect": [%.4f, %.4f, %.4f, %.4f]}} [json_string [$net getName]] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
}

# the layer's spacing to a wide shape, which an obstruction is
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set wide_spacing [microns [$m7 getSpacing [$die dx] [$die dy]]]

set handle [open $::env(LEF_FACTS) w]
puts $handle "{"
puts $handle "  \"top\": [json_string [$block getName]],"
puts $handle "  \"die\": [json_rect $die],"
puts $handle [format {  "m7": {"pitch": %.4f, "width": %.4f, "wide_spacing": %.4f},} [microns [$m7 getPitch]] [microns [$m7 getWidth]] $wide_spacing]
puts $handle "  \"pins\": \[\n    [join $pins ",\n    "]\n  \],"
puts $handle "  \"straps\": \[\n    [join $straps ",\n    "]\n  \],"
puts $handle "  \"m7_shapes\": \[\n    [join $m7_shapes ",\n    "]\n  \]"
puts $handle "}"
close $handle
puts "views_lef: [llength $pins] pin shapes, [llength $straps] top straps, [llength $m7_shapes] M7 shapes ($m7_via_shapes of vias)"
