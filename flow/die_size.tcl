source $::env(FLOW_DIR)/common.tcl
read_db $::env(BUILD)/floorplan.odb
lassign [die_box] x0 y0 x1 y1
puts [format "%.3f %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
