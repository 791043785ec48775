# the platform's scan_replace fails on this kit, so flops are swapped and stitched by odb

proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    return SDFH${size}_ASAP7_75t_${flavour}
  }
  return ""
}

# swap every dffhqn for the sdfh of its size and flavour; the pins d, clk and qn keep their nets
proc replace_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan: no net $scan_enable"
  }
  set swapped 0
  set plain 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      if {![string match SDF* $master_name]} {
        puts "scan: $master_name of [$inst getName] has no scan twin"
        incr plain
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, $plain without a twin"
  if {$plain > 0} {
    error "scan: $plain flops have no scan twin"
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# first stage of a synchronizer: its d comes straight from an input port
proc synchronizer_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order flops into chains by location: equal-count vertical strips west to east,
# each strip walked in a serpentine of columns so neighbouring flops follow each other
proc scan_order {flops chains} {
  set located {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set count [llength $located]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $located $first $last]
    set columns 4
    set size [llength $strip]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $strip [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      set part [lsort -integer -index 1 $part]
      if {$column % 2} {
        set part [lreverse $part]
      }
      foreach item $part {
        lappend ordered [lindex $item 2]
      }
    }
    # a chain never ends on a synchronizer's first stage
    set tail [lindex $ordered end]
    if {[synchronizer_first_stage $tail] && [llength $ordered] > 1} {
      set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    lappend result $ordered
  }
  return $result
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# the rtl ties the scan outputs low: a driver that serves only the port goes
proc free_output_net {net} {
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return
  }
  set iterm [lindex [$net getITerms] 0]
  if {![$iterm isOutputSignal]} {
    return
  }
  set inst [$iterm getInst]
  set input_nets {}
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
      lappend input_nets [$other getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $input_nets {
    if {[llength [$input getBTerms]] > 0} {
      continue
    }
    set sinks 0
    foreach other [$input getITerms] {
      if {![$other isOutputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      foreach other [$input getITerms] {
        odb::dbInst_destroy [$other getInst]
      }
      odb::dbNet_destroy $input
    }
  }
}

proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set orders [scan_order [scan_flops] $chains]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    # the last flop's output net takes the scan output port
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_bterm getNet]
    free_output_net $out_net
    $out_bterm disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
    $out_bterm connect $previous
    lappend lengths [llength $order]
  }
  puts "scan: $chains chains of lengths $lengths"
  return $lengths
}
