# test input written for tests/flow/test_rules.py and test_views.py: a routed block of 16 um
# by 10 um on the kit's technology, written to $VIA_BLOCK. its M7 holds one wire and the
# enclosures of three vias, and two of the vias are placed by SIGNAL_VIA_X and SUPPLY_VIA_X (um)
read_lef $::env(TECH_LEF)
read_lef [lindex $::env(CELL_LEFS) 0]
set tech [ord::get_db_tech]
set chip [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip blk]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
$block setDieArea [odb::Rect x 0 0 [dbu 16] [dbu 10]]

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
odb::dbRow_create $block row0 $site 0 0 R0 HORIZONTAL [expr {[dbu 16] / [$site getWidth]}] [$site getWidth]

set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]

# supplies: one strap each on M8 and M9
foreach {name use strap_y strap_x} {VDD POWER 1.0 1.0 VSS GROUND 6.0 9.0} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $use
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer M8] [dbu 0.5] [dbu $strap_y] [dbu 15.5] [dbu [expr {$strap_y + 1.6}]] STRIPE
  odb::dbSBox_create $swire [$tech findLayer M9] [dbu $strap_x] [dbu 0.5] [dbu [expr {$strap_x + 1.6}]] [dbu 9.5] STRIPE
}

# a generated M6 to M7 via of two by two cuts on VSS, as the power grid lays them
set params [odb::dbViaParams]
$params setBottomLayer $m6
$params setCutLayer [$tech findLayer V6]
$params setTopLayer $m7
$params setXCutSize [dbu 0.032]
$params setYCutSize [dbu 0.032]
$params setXCutSpacing [dbu 0.048]
$params setYCutSpacing [dbu 0.048]
$params setNumCutRows 2
$params setNumCutCols 2
foreach side {XBottom YBottom XTop YTop} {
  $params set${side}Enclosure [dbu 0.026]
}
set grid_via [odb::dbVia_create $block M6_M7_2x2]
$grid_via setViaGenerateRule [$tech findViaGenerateRule M7_M6]
$grid_via setViaParams $params
set swire [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $swire $grid_via [dbu $::env(SUPPLY_VIA_X)] [dbu 8.5] STRIPE

# data_a ends in a V6 via at SIGNAL_VIA_X with no M7 wire over it
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [odb::dbNet_create $block data_a]]
$encoder newPath $m6 ROUTED
$encoder addPoint [dbu [expr {$::env(SIGNAL_VIA_X) - 1.0}]] [dbu 3.0]
$encoder addPoint [dbu $::env(SIGNAL_VIA_X)] [dbu 3.0]
$encoder addTechVia $via67
$encoder end

# data_b rises from M6 to an M7 wire on track 125, clear of the bands
$encoder begin [odb::dbWire_create [odb::dbNet_create $block data_b]]
$encoder newPath $m6 ROUTED
$encoder addPoint [dbu 7.0] [dbu 1.0]
$encoder addPoint [dbu 8.016] [dbu 1.0]
$encoder addTechVia $via67
$encoder addPoint [dbu 8.016] [dbu 4.0]
$encoder end

write_db $::env(VIA_BLOCK)
