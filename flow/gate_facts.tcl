# facts of the placed block for flow/gate.py: outline, macros, pins, cells, scan connections
source $::env(FLOW_DIR)/common.tcl
read_stage $::env(GATE_STAGE)

set block [ord::get_db_block]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box} {
  return [format {[%.4f, %.4f, %.4f, %.4f]} [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "null" : [json_string [$net getName]]}]
}

set macros {}
set cells {}
set flops {}
set buffers {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [format {{"name": %s, "master": "%s", "orient": "%s", "box": %s}} \
      [json_string [$inst getName]] [$master getName] [$inst getOrient] [json_box [$inst getBBox]]]
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  lappend cells [json_box [$inst getBBox]]
  if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
    set input [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""] 0]
    set output [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""] 0]
    if {$input ne "" && $output ne ""} {
      lappend buffers [format {[%s, %s]} [net_name $input] [net_name $output]]
    }
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    set si [$inst findITerm SI]
    lappend flops [format {{"name": %s, "master": "%s", "si": %s, "q": %s}} [json_string [$inst getName]] [$master getName] \
      [expr {$si eq "NULL" ? "null" : [net_name $si]}] [net_name [$inst findITerm QN]]]
  }
}

set pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set net [$bterm getNet]
  lappend pins [format {{"name": %s, "layer": "%s", "box": %s, "net": %s, "supply": %s}} [json_string [$bterm getName]] $layer [json_box $box] \
    [expr {$net eq "NULL" ? "null" : [json_string [$net getName]]}] [expr {[$bterm getSigType] in {POWER GROUND} ? "true" : "false"}]]
}

set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructions [format {{"layer": "%s", "box": %s}} [[$box getTechLayer] getName] [json_box $box]]
}

set out [open $::env(GATE_FACTS) w]
puts $out "{"
puts $out "\"die\": [json_box [$block getDieArea]],"
puts $out "\"core\": [json_box [$block getCoreArea]],"
puts $out [format "\"cell_area_um2\": %.2f," $cell_area]
puts $out "\"macros\": \[[join $macros ,\n]\],"
puts $out "\"pins\": \[[join $pins ,\n]\],"
puts $out "\"obstructions\": \[[join $obstructions ,\n]\],"
puts $out "\"flops\": \[[join $flops ,\n]\],"
puts $out "\"buffers\": \[[join $buffers ,\n]\],"
puts $out "\"cells\": \[[join $cells ,]\]"
puts $out "}"
close $out
puts "gate_facts: [llength $macros] macros, [llength $pins] pins, [llength $flops] flops, [llength $cells] cells"
