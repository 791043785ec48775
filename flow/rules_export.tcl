# facts of a routed block for flow/rules.py check: m7 shapes, clock nets with their wires, cell rows
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/rules_facts.tcl
read_stage $::env(STAGE)

set block [ord::get_db_block]
set out [open $::env(FACTS) w]

# every m7 shape: signal wires, power straps and the m7 boxes of vias
set m7_shapes {}
set m7_via_shapes 0
foreach net [$block getNets] {
  foreach segment [net_segments $net] {
    if {[lindex $segment 0] eq "M7"} {
      lappend m7_shapes "{\"net\": [json_string [$net getName]], \"rect\": [lindex $segment 1]}"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
        lappend m7_shapes "{\"net\": [json_string [$net getName]], \"rect\": [json_rect $box]}"
      }
    }
  }
  foreach item [net_via_shapes $net M7] {
    lassign $item via rect
    lappend m7_shapes "{\"net\": [json_string [$net getName]], \"via\": [json_string $via], \"rect\": $rect}"
    incr m7_via_shapes
  }
}

set clock_nets [clock_net_facts $block [split $::env(CLOCK_PORTS)]]

# standard cells by row
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [microns [$row_height getHeight]]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {round([microns [$box yMin]] / $row_height)}]
  set filler [expr {[$master getType] eq "CORE_SPACER" ? "true" : "false"}]
  lappend cells [format {{"name": %s, "master": "%s", "row": %d, "x": [%.4f, %.4f], "filler": %s}} \
    [json_string [$inst getName]] [$master getName] $row [microns [$box xMin]] [microns [$box xMax]] $filler]
}

set site [[lindex [$block getRows] 0] getSite]
puts $out "{"
puts $out "\"layers\": [json_list [json_routing_layers]],"
puts $out "\"site_width_um\": [microns [$site getWidth]],"
puts $out "\"m7_shapes\": [json_list $m7_shapes],"
puts $out "\"clock_nets\": [json_list $clock_nets],"
puts $out "\"cells\": [json_list $cells]"
puts $out "}"
close $out
puts "rules_export: [llength $m7_shapes] M7 shapes ($m7_via_shapes of vias), [llength $clock_nets] clock nets, [llength $cells] cells"
