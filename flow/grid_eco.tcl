# the grid ECO: the m7 straps of the stronger grid (run ir-grid-trial) added to a routed block
# (GRID_FROM), then written as GRID_TO. that grid has a vss, a vdd and a second vss strap on m7
# in every band period, where flow/pdn.tcl lays one vss and vdd pair in every second period.
# m5, m6, m8 and m9 stay as they are, and no cell moves.
#
# pdngen builds the missing straps as a grid of their own. it takes the block's supply wires
# as fixed shapes, so it leaves the existing straps alone and drops its vias onto the m6 and
# m8 straps under and over the new ones. it does not see signal wires, so the signal nets that
# the new shapes touch are written to REPORTS/GRID_TO_nets.txt, for the router to lay again
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)
set from $::env(GRID_FROM)
set to $::env(GRID_TO)
read_db $build/$from.odb
read_rules

# m7 straps as flow/pdn.tcl lays them: 0.544 um wide, 1.0 um apart, the first one 0.5 um
# east of a reserved band and then one every two band periods
set m7_width 0.544
set m7_spacing 1.0
set m7_clearance 0.5
set period [expr {$::rules_m7_pitch * $::rules_m7_period_tracks}]

# offset (um from the core's west edge) of the first m7 strap, derived as flow/pdn.tcl does
proc m7_offset {} {
  global m7_clearance period
  lassign [core_box] core_x0 - core_x1 -
  set first_band [lindex [reserved_m7_bands $core_x0 $core_x1] 0]
  set start [expr {[lindex $first_band 1] + $m7_clearance}]
  while {$start - $period > $core_x0} {
    set start [expr {$start - $period}]
  }
  return [expr {$start - $core_x0}]
}

# the block's supply wires, so that the shapes that pdngen adds can be told from them
proc supply_swires {} {
  set swires {}
  foreach net {VDD VSS} {
    lappend swires {*}[[[ord::get_db_block] findNet $net] getSWires]
  }
  return $swires
}

# boxes of a special via, as {layer xmin ymin xmax ymax} in dbu
proc via_boxes {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  set via_box [$via getBBox]
  set dx [expr {[$sbox xMin] - [$via_box xMin]}]
  set dy [expr {[$sbox yMin] - [$via_box yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  return $boxes
}

# supply swires that are not among the given ones
proc added_swires {old_swires} {
  set added {}
  foreach swire [supply_swires] {
    if {$swire ni $old_swires} {
      lappend added $swire
    }
  }
  return $added
}

# shapes of the added swires as {layer xmin ymin xmax ymax} in dbu, a via as its boxes on
# each layer, with a count of straps and vias by layer
proc added_shapes {old_swires} {
  set shapes {}
  set counts [dict create]
  foreach swire [added_swires $old_swires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set boxes [via_boxes $sbox]
        set cut [lsearch -inline -glob [lmap box $boxes {lindex $box 0}] V*]
        dict incr counts "$cut vias"
        lappend shapes {*}$boxes
      } else {
        set layer [[$sbox getTechLayer] getName]
        dict incr counts "$layer straps"
        lappend shapes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return [list $shapes $counts]
}

# vias that pdngen added outside the added straps. the new grid's m6 to m7 connection also
# meets the existing straps' crossings, which already carry their vias, and on a few of them
# (final-4: 221 vias on six straps) pdngen fits a one-column via into a gap of the existing
# array (PDN-0110 warns of the crossings where none fits). only the vias on the added straps
# are kept
proc drop_stray_vias {old_swires} {
  set swires [added_swires $old_swires]
  set straps {}
  foreach swire $swires {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set stray {}
  foreach swire $swires {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set m7_box [lrange [lsearch -inline -index 0 [via_boxes $sbox] M7] 1 4]
      lassign $m7_box x0 y0 x1 y1
      set inside 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend stray $sbox
      }
    }
  }
  foreach sbox $stray {
    odb::dbSBox_destroy $sbox
  }
  return [llength $stray]
}

# strap centres (um) of the stronger grid's m7 pattern that no m7 supply strap of their net
# has, as {net centre} pairs
proc missing_straps {offset} {
  global m7_width m7_spacing period
  lassign [core_box] core_x0 - core_x1 -
  set centres [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
          dict lappend centres $net [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        }
      }
    }
  }
  set step [expr {$m7_width + $m7_spacing}]
  set missing {}
  for {set start [expr {$core_x0 + $offset}]} {$start < $core_x1} {set start [expr {$start + $period}]} {
    foreach {net shift} [list VSS 0 VDD $step VSS [expr {2 * $step}]] {
      set centre [expr {$start + $shift}]
      if {$centre + $m7_width / 2 > $core_x1} {
        continue
      }
      if {[lsearch -exact [dict get $centres $net] [dbu $centre]] < 0} {
        lappend missing [list $net $centre]
      }
    }
  }
  return $missing
}

# m7 supply shapes that enter a reserved band (none may, as in flow/pdn.tcl)
proc band_crossings {bands} {
  set crossing 0
  foreach swire [supply_swires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach band $bands {
        lassign $band left right
        if {[microns [$sbox xMax]] > $left && [microns [$sbox xMin]] < $right} {
          incr crossing
        }
      }
    }
  }
  return $crossing
}

# layer boxes of a via of a signal wire, as {layer xmin ymin xmax ymax} in dbu
proc wire_via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# distance in dbu between two boxes {xmin ymin xmax ymax}, 0 where they touch or overlap
proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# bins of a box grown by a margin, on a grid of the given step (dbu)
proc box_bins {box margin step} {
  lassign $box x0 y0 x1 y1
  set bins {}
  for {set column [expr {($x0 - $margin) / $step}]} {$column <= ($x1 + $margin) / $step} {incr column} {
    for {set row [expr {($y0 - $margin) / $step}]} {$row <= ($y1 + $margin) / $step} {incr row} {
      lappend bins $column,$row
    }
  }
  return $bins
}

# signal shapes on a layer of the added shapes within that layer's spacing of them (reach:
# layer name to spacing in um), written one a line to the file; returns the nets. the added
# shapes are binned on a grid of the m6 strap pitch, so that each signal shape meets only the
# few added shapes around it
proc touched_nets {shapes reach file} {
  set step [dbu 5.4]
  set bins [dict create]
  foreach shape $shapes {
    set layer [lindex $shape 0]
    if {![dict exists $reach $layer]} {
      continue
    }
    foreach bin [box_bins [lrange $shape 1 4] [dbu [dict get $reach $layer]] $step] {
      dict lappend bins $layer,$bin [lrange $shape 1 4]
    }
  }

  set found [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set boxes [wire_via_boxes $shape]
        } else {
          set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach box $boxes {
          set layer [lindex $box 0]
          if {![dict exists $reach $layer]} {
            continue
          }
          set margin [dbu [dict get $reach $layer]]
          set signal [lrange $box 1 4]
          foreach bin [box_bins $signal 0 $step] {
            if {![dict exists $bins $layer,$bin]} {
              continue
            }
            foreach supply [dict get $bins $layer,$bin] {
              set distance [box_distance $signal $supply]
              if {$distance < $margin} {
                dict set found [list [$net getName] $layer $signal $supply] $distance
              }
            }
          }
        }
      }
    }
  }

  set handle [open $file w]
  puts $handle "net\tlayer\tsignal_box_um\tsupply_box_um\tdistance_um"
  set nets {}
  dict for {key distance} $found {
    lassign $key name layer signal supply
    puts $handle [format "%s\t%s\t%s\t%s\t%.3f" $name $layer [lmap value $signal {microns $value}] \
      [lmap value $supply {microns $value}] [microns $distance]]
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  close $handle
  return $nets
}

# the missing straps as a grid of their own: a vss and vdd pair in each period that the
# flow's grid leaves empty, and a second vss strap east of the pair in every period
set offset [m7_offset]
set old_swires [supply_swires]
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name m7_eco -voltage_domains CORE
add_pdn_stripe -grid m7_eco -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {2 * $period}] \
  -offset [expr {$offset + $period}]
add_pdn_stripe -grid m7_eco -layer M7 -nets VSS -width $m7_width -pitch $period \
  -offset [expr {$offset + 2 * ($m7_width + $m7_spacing)}]
# the kit's deck wants the v6 cuts further apart than pdngen's default array
add_pdn_connect -grid m7_eco -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid m7_eco -layers {M7 M8}
pdngen
puts "grid_eco: [drop_stray_vias $old_swires] vias off the added straps removed"

lassign [added_shapes $old_swires] shapes counts
dict for {kind count} $counts {
  puts "grid_eco: $count $kind added"
}
foreach strap [missing_straps $offset] {
  puts [format "grid_eco: no %s strap at x = %.3f um" {*}$strap]
}
lassign [die_box] die_x0 - die_x1 -
set crossing [band_crossings [reserved_m7_bands $die_x0 $die_x1]]
if {$crossing > 0} {
  error "grid_eco: $crossing M7 straps enter reserved bands"
}

# the lef's spacing of a wide wire on m6 and m7 (0.072 um) and of the v6 and v7 cuts
set reach [dict create M6 0.072 M7 0.072 M8 0.072 V6 0.046 V7 0.046]
set nets [touched_nets $shapes $reach $reports/${to}_nets.txt]
puts "grid_eco: [llength $nets] signal nets within spacing of the added shapes: [lsort $nets]"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/$to.odb
