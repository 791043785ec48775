source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(THREADS)
read_stage_corners place
read_rules
set_layer_parasitics
set_flow_dont_use
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $::rules_trunk_layers -]
set_rule_padding
set block [ord::get_db_block]

# cells before the tree, to count what the stage adds
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# memory clock pins off the tree: the builder would give the memories a macro tree of their
# own, clocked well ahead of the registers, and hold repair would pay for the difference
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend memory_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $memory_clocks] memory clock pins held off the tree"

# one tree from the clock mux for vclk and scan_clk. the gated branches are balanced against
# the free ones by the gates' insertion delay
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -repair_clock_nets

# leaf nets below a clock net through tree buffers alone, never through a clock gate: nets
# that reach a register clock pin, with their driving buffer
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

# memory clock pins on the register tree: each gets a buffer of its own beside its pin, driven
# from a net above the nearest leaf buffer, so that it sees the registers' insertion delay.
# the pins sit up to 90 um from the nearest register leaf, too far for a leaf net
set memory_buffers 0
foreach item $memory_clocks {
  lassign $item iterm old_net
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf [leaf_clock_nets $old_net] {
    lassign $leaf net driver
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$old_net getName] for [[$iterm getInst] getName]"
  }
  # climb above the leaf buffer, since the wire to the pin and the buffer take about as long
  # as the tree levels that they replace
  set feed [[$best findITerm A] getNet]
  for {set level 1} {$level < $::env(CTS_MEMORY_TAP_LEVELS)} {incr level} {
    set driver ""
    foreach other [$feed getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  $iterm connect $feed
  set macro_name [[$iterm getInst] getName]
  set pin_name [get_full_name [get_cells $macro_name]]/clk
  incr memory_buffers
  insert_buffer -buffer_cell $::env(CTS_MEMORY_BUFFER) -net [$feed getName] -load_pins [list $pin_name] \
    -location [list [microns $pin_x] [microns $pin_y]] -buffer_name clkbuf_memory_$memory_buffers -net_name clknet_memory_$memory_buffers
  [$iterm getNet] setSigType CLOCK
  puts [format "cts: %s clk from %s, %.1f um from its leaf buffer" $macro_name [$feed getName] [microns $best_distance]]
}

# legal places for the tree buffers
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_builder_skew.txt

# port budgets at the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
write_corner_slacks $reports/cts_tree_slacks.txt

# setup repair, then hold repair at both corners with the kit's hold buffers alone: the
# other buffers are barred for this step so that every hold fix is a delay cell
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
set_flow_dont_use 1
set_dont_use [get_lib_cells {*/BUFx* */INVx* */CKINV*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
unset_dont_use [get_lib_cells {*/BUFx* */INVx* */CKINV*}]
set_flow_dont_use

# legal places for the repair cells, with the padding
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies cts

# reports
estimate_parasitics -placement
write_corner_slacks $reports/cts_flow_slacks.txt
report_area $reports/cts_area.txt
set tree 0
set hold 0
set other 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {[string match HB* $master]} {
    incr hold
  } elseif {$output ne "NULL" && $output ne "" && [$output getSigType] eq "CLOCK"} {
    incr tree
  } else {
    incr other
  }
}
set handle [open $reports/cts_cells.txt w]
puts $handle "tree_cells $tree"
puts $handle "hold_buffers $hold"
puts $handle "other_added_cells $other"
close $handle
puts [exec cat $reports/cts_cells.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_stage cts
