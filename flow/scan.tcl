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

# single-input cells that a shift hop may pass: buffers, inverters and delay cells that
# placement repair or an earlier hold repair put on the hop
proc scan_hop_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the si pins of scan flops that a net reaches through hop cells alone
proc scan_successors {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[scan_hop_cell $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# the flops of one chain in shift order, traced from its scan input port through hop cells to
# the first si pin and on from each flop's qn net to the next si pin
proc chain_flops {chain} {
  set net [port_net "scan_in\[$chain\]"]
  set flops {}
  set seen {}
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan: chain $chain branches at net [$net getName] to [llength $next] scan inputs"
    }
    set inst [[lindex $next 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "scan: chain $chain closes a loop at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# hop cells whose output net has no load left, removed with their nets, repeatedly
proc remove_idle_hop_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![scan_hop_cell $inst] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}

# shift hops whose two flops hang on different clock leaf nets
proc cross_leaf_hops {flops} {
  set count 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set launch [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]
    set capture [[[lindex $flops $index] findITerm CLK] getNet]
    if {$launch ne $capture} {
      incr count
    }
  }
  return $count
}

# the chains stitched again once the clock tree is built: inside each chain the flops of one
# clock leaf net follow each other, the leaves in the order in which the chain by location
# first reaches them. stitched by location alone, 7,071 of 12,954 shift hops of final-6's
# tree joined two leaves whose clocks arrive up to 60 ps apart at the fast corner, and each
# such hop needs hold delay on its scan input (the worst hold paths of final-6 and of its
# rebuild). each chain keeps its flops, its first and its last flop, so its length, its
# ports and the synchronizer rule at its end stay as stitched
proc restitch_by_leaf {chains} {
  set before 0
  set after 0
  set traced 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [chain_flops $chain]
    incr traced [llength $flops]
    if {[llength $flops] < 4} {
      continue
    }
    incr before [cross_leaf_hops $flops]
    set groups [dict create]
    foreach inst [lrange $flops 1 end-1] {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [list [lindex $flops 0]]
    dict for {leaf members} $groups {
      lappend order {*}$members
    }
    lappend order [lindex $flops end]
    for {set index 1} {$index < [llength $order]} {incr index} {
      set si [[lindex $order $index] findITerm SI]
      set previous [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
      if {[$si getNet] ne $previous} {
        $si disconnect
        $si connect $previous
      }
    }
    set check [chain_flops $chain]
    if {[lrange $check 0 end] ne [lrange $order 0 end]} {
      error "scan: chain $chain does not trace in the order it was stitched"
    }
    if {[llength $check] != [llength $flops]} {
      error "scan: chain $chain has [llength $check] flops after stitching by leaf, [llength $flops] before"
    }
    incr after [cross_leaf_hops $check]
  }
  # hop cells that drove only a scan input the chain no longer uses
  set idle [remove_idle_hop_cells]
  puts "scan: $idle hop cells without a load removed"
  # every scan flop must lie on a traced chain: a hop through a buffer would end the trace early
  if {$traced != [llength [scan_flops]]} {
    error "scan: $traced flops traced on $chains chains, [llength [scan_flops]] scan flops in the block"
  }
  puts "scan: shift hops across clock leaves $before before and $after after stitching by leaf"
  return [list $before $after]
}
