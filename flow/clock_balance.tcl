# clock balance after the tree builder: memory clock pins hung on the register tree at the
# level that gives them the registers' arrival, and early leaves delayed into a window below
# the latest. arrivals are measured by the timer on the placement estimate, the latest over
# the loaded corners, so every choice follows a measured delay and not a guess

# clock pin of a sink instance: registers' CLK and the memories' clk
proc sink_clock_pin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return clk
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    return CLK
  }
  return ""
}

# latest clock arrival in ps at an instance pin; empty where no clock arrives
proc pin_arrival {inst pin_name} {
  set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/$pin_name]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# the instance that drives a net, or empty
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# clock input pin of a tree cell: buffers' A, clock gates' CLK
proc tree_input_pin {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# centre of the bounding box of some instance pins, from the pins' own shapes, so that a
# memory's clock pin counts at its edge and not at the macro's centre
proc pins_center {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# sink groups: each driver of a sink clock net with the arrivals of its sinks
proc sink_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pin_name [sink_clock_pin $inst]
    if {$pin_name eq ""} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [pin_arrival $inst $pin_name]
    if {$arrival eq ""} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    dict lappend groups [$driver getName] $arrival
  }
  return $groups
}

# all sink arrivals, sorted
proc sink_arrivals {} {
  set arrivals {}
  dict for {driver values} [sink_groups] {
    lappend arrivals {*}$values
  }
  return [lsort -real $arrivals]
}

proc percentile {sorted fraction} {
  set index [expr {int($fraction * ([llength $sorted] - 1))}]
  return [lindex $sorted $index]
}

# leaf nets below a net through tree buffers alone, never through a clock gate, with their
# driving buffer
proc leaf_clock_nets {root} {
  set leaves {}
  set todo [list $root]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr registers
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
    if {$registers > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# the net a given number of buffer levels above a leaf buffer's output; stops at the root
proc net_above {leaf_driver levels} {
  set net [[$leaf_driver findITerm A] getNet]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# a feed buffer on another net of the tree, beside that net's driver
proc move_feed_buffer {buffer net driver} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  lassign [inst_center $driver] x y
  $buffer setLocation $x $y
}

# a buffer made in the database: its input on a net, its output on a new clock net that takes
# the given loads. the timer follows database edits; the parasitics are estimated afresh by
# the caller
proc add_clock_buffer {master_name name input_net loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# a memory clock pin on the register tree. two buffers carry the clock: the first beside the
# driver of the feed net, so that the tree's net gets no long stub, the second beside the
# pin, so that the pin sees a sharp edge. the feed level is the one whose measured arrival at
# the pin lies nearest the target
proc hang_memory {iterm old_net index target_ps max_levels buffer_cell} {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # nearest register leaf of the memory's own clock net
  set best ""
  set best_distance 1e30
  foreach leaf [leaf_clock_nets $old_net] {
    lassign $leaf net driver
    lassign [inst_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  if {$best eq ""} {
    error "clock balance: no leaf of [$old_net getName] for [$inst getName]"
  }
  set feed [net_above $best 1]
  set pin_buffer [add_clock_buffer $buffer_cell clkbuf_memory_pin_$index $feed [list $iterm] $pin_x $pin_y]
  set feed_buffer [add_clock_buffer $buffer_cell clkbuf_memory_feed_$index $feed [list [$pin_buffer findITerm A]] $pin_x $pin_y]
  # try each feed level; the feed buffer moves beside the feed net's driver
  set choice ""
  for {set level 1} {$level <= $max_levels} {incr level} {
    set net [net_above $best $level]
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    move_feed_buffer $feed_buffer $net $driver
    estimate_parasitics -placement
    set arrival [pin_arrival $inst clk]
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($arrival - $target_ps)}]
    if {$choice eq "" || $miss < [lindex $choice 0]} {
      set choice [list $miss $net $arrival $level]
    }
  }
  lassign $choice miss net arrival level
  move_feed_buffer $feed_buffer $net [net_driver $net]
  puts [format "clock balance: %s clk fed %d levels above its leaf (%s), %.1f ps against %.1f ps" \
    [$inst getName] $level [$net getName] $arrival $target_ps]
}

# sink clock pins on a net, or empty where the net also drives tree cells
proc pure_sink_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sink_clock_pin $inst] eq [[$iterm getMTerm] getName]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# wire parasitics for the timer: from placement, or from the global route in the database
proc estimate_wires {estimate} {
  switch -- $estimate {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      estimate_parasitics -global_routing
    }
    default {
      error "clock balance: unknown wire estimate $estimate"
    }
  }
}

# early sink groups get a delay buffer, round by round, until each group's earliest sink lies
# within the window below the latest sinks. the window is set once, from the first
# measurement, so that it does not rise with the buffers. the latest sinks are the top
# percentile, so that one stray sink does not set it. a group whose driver feeds only sinks
# gets the buffer in front of the driver; a group on a net that also feeds tree cells gets a
# buffer of its own for its sinks, so that the subtree below is not delayed with it
# estimate names the wire estimate that measures the arrivals: placement, or global_route,
# where each round's new buffers are legalised and their nets routed globally before the
# arrivals are measured again, so that every net the balance changes is timed on its wire
proc delay_early_groups {window_ps rounds buffer_cell {estimate placement} {prefix clkbuf_balance_}} {
  set added 0
  estimate_wires $estimate
  set arrivals [sink_arrivals]
  set top [percentile $arrivals 0.995]
  set floor [expr {$top - $window_ps}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set early {}
    dict for {driver values} [sink_groups] {
      set earliest [lindex [lsort -real $values] 0]
      if {$earliest < $floor} {
        lappend early $driver
      }
    }
    puts [format "clock balance: round %d, sinks %.1f to %.1f ps, window %.1f to %.1f ps, %d early groups" \
      $round [lindex $arrivals 0] [lindex $arrivals end] $floor $top [llength $early]]
    if {[llength $early] == 0} {
      break
    }
    if {$estimate eq "global_route"} {
      global_route -start_incremental
    }
    foreach driver_name $early {
      set driver [[ord::get_db_block] findInst $driver_name]
      set output [[$driver findITerm [expr {[$driver findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet]
      set sinks [pure_sink_loads $output]
      incr added
      if {[llength $sinks] == [llength [$output getITerms]] - 1} {
        # in front of the driver, beside it: the driver still drives its sinks
        set input [tree_input_pin $driver]
        lassign [inst_center $driver] x y
        add_clock_buffer $buffer_cell $prefix$added [$input getNet] [list $input] $x $y
      } else {
        # among the sinks that it drives, so that its own net is short: placed beside the
        # driver, one balance buffer of final-9 drove two far flip-flops over 14.6 fF of wire
        # and gave them 91.1 ps of clock slew at TT, against the 60 ps limit
        lassign [pins_center $sinks] x y
        add_clock_buffer $buffer_cell $prefix$added $output $sinks $x $y
      }
    }
    if {$estimate eq "global_route"} {
      detailed_placement
      global_route -end_incremental
    }
    estimate_wires $estimate
    set arrivals [sink_arrivals]
  }
  puts [format "clock balance: after %d buffers, sinks %.1f to %.1f ps" $added [lindex $arrivals 0] [lindex $arrivals end]]
  return $added
}
