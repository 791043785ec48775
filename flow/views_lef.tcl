# OpenROAD's abstract of the final block and the facts that flow/views_lef.py finishes it from:
# pins, the supply straps on M8 and M9, and every M7 shape of the block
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

# every m7 shape of the block: the abstract must leave the reserved bands open and still
# cover them all
set m7_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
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
      if {![$box isVia] && [[$shape cget -layer] getName] eq "M7"} {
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
puts "views_lef: [llength $pins] pin shapes, [llength $straps] top straps, [llength $m7_shapes] M7 shapes"
