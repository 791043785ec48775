set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(LIBS_SS) $::env(LIBS_SS_SLVT) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
}

proc read_stage {name} {
  read_libraries
  read_db $::env(BUILD)/$name.odb
}

proc write_stage {name} {
  write_db $::env(BUILD)/$name.odb
}

proc set_layer_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform leaves m8 and m9 without resistance; values of the kit's extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  # clock wires are estimated on m5, where the trunks run
  set_wire_rc -clock -layer M5
}

# the hold buffers are delay cells: they serve hold repair only, never setup or slew repair
proc set_flow_dont_use {{hold_repair 0}} {
  set_dont_use $::env(DONT_USE)
  if {$hold_repair} {
    unset_dont_use $::env(HOLD_BUFFERS)
  }
}

proc read_rules {} {
  uplevel #0 source $::env(BUILD)/rules.tcl
}

proc macros_of {master_name {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# reserved m7 bands as {left right} pairs in um over [low, high]
proc reserved_m7_bands {low high} {
  set pitch $::rules_m7_pitch
  set period [expr {$pitch * $::rules_m7_period_tracks}]
  set bands {}
  set first [expr {int(floor(($low - $::rules_m7_offset) / $period)) - 1}]
  set last [expr {int(ceil(($high - $::rules_m7_offset) / $period)) + 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set start [expr {$index * $::rules_m7_period_tracks + $::rules_m7_first_reserved}]
    set left [expr {$::rules_m7_offset + $start * $pitch - $pitch / 2.0}]
    set right [expr {$left + $::rules_m7_reserved_tracks * $pitch}]
    if {$right > $low && $left < $high} {
      lappend bands [list $left $right]
    }
  }
  return $bands
}

proc report_area {file} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
      # fill cells take the free sites; they are neither logic nor utilization
      continue
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  lassign [die_box] dx0 dy0 dx1 dy1
  set handle [open $file w]
  puts $handle [format "die_um %.3f %.3f" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}]]
  puts $handle [format "core_um %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
  puts $handle "cells $cells"
  puts $handle "taps $taps"
  puts $handle [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  puts $handle [format "cell_area_um2 %.1f" $cell_area]
  puts $handle [format "macro_area_um2 %.1f" $macro_area]
  puts $handle [format "core_area_um2 %.1f" $core_area]
  puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $handle
  puts [exec cat $file]
}
