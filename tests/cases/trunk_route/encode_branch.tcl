# A trunk net released to ordinary wiring by trunk_route_encode, as flow/trunk_route.tcl
# releases it: an M5 spine through (1000, 500) with two M6 branches that leave one VIA56
# there, the second branch written as flow/trunk_vias.py writes it. ENCODE_SECOND names how
# the second branch starts: "branch" from the via (as the flow writes it) or "path", a path
# of its own at the via's place, which the extraction does not join to the net. Prints the
# count of unjoined paths.
source $::env(FLOW_DIR)/trunk_route.tcl
read_lef $::env(TECH_LEF)
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip trunk]
set net [odb::dbNet_create $block clk]
set paths {
  {path M5 1000 100} {point 1000 500} {point 1000 900}
  {branch M5 1000 500} {cut VIA56} {point 400 500} {cut VIA56} {point 400 544}
}
lappend paths [list $::env(ENCODE_SECOND) M6 1000 500] {point 1600 500} {cut VIA56} {point 1600 544}
trunk_route_encode $net $paths
puts "unjoined paths: [trunk_route_path_starts $net]"
