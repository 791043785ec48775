source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $::env(THREADS)

read_kit
read_verilog $build/synth.v
link_design $::env(TOP)
read_rules

# full scan: every flop becomes its scan twin before the core is sized
replace_scan_flops scan_en

# abc's buffer trees were sized without wires; placement rebuilds what the wires need
if {$::env(REMOVE_SYNTH_BUFFERS)} {
  remove_buffers
}

# area to place: cells, one site of padding each side of listed cells, and macros
set site_width 0.054
set row_height 0.27
set cell_area 0.0
set padding_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[lsearch -exact $::rules_padding_masters [$master getName]] >= 0} {
      set padding_area [expr {$padding_area + 2 * $::rules_padding_sites * $site_width * $row_height}]
    }
  }
}

# macro banks, found by master and hierarchy
set line_buffer [macros_of fakeram7_2048x39 u_line_buffer.*]
set coef_buffer [macros_of fakeram7_2048x39 u_guided_filter.u_coef_buffer.*]
set statistics [macros_of fakeram_256x64 u_highlight_seg.*]
foreach {bank count} [list line_buffer 5 coef_buffer 4 statistics 4] {
  if {[llength [set $bank]] != $count} {
    error "floorplan: $bank has [llength [set $bank]] macros, $count expected"
  }
}
set tall_master [[lindex $line_buffer 0] getMaster]
set tall_width [microns [$tall_master getWidth]]
set tall_height [microns [$tall_master getHeight]]
set small_master [[lindex $statistics 0] getMaster]
set small_width [microns [$small_master getWidth]]
set small_height [microns [$small_master getHeight]]

# core outline: 53% of the core for cells, padding and macros, long side west to east.
# it must hold the upright macros above the south band, and both banks with their channels
set channel $::env(CHANNEL_UM)
set band $::env(SOUTH_BAND_UM)
set halo $::env(MACRO_HALO_UM)
set margin $::env(CORE_MARGIN_UM)
set total [expr {$cell_area + $padding_area + $macro_area}]
set core_area [expr {$total / ($::env(CORE_UTILIZATION) / 100.0)}]
set height [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
set height [expr {max($height, $tall_height + $band + $halo)}]
set width [expr {$core_area / $height}]
set width [expr {max($width, 9 * $tall_width + 4 * $channel + 2 * $channel)}]
if {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
  set width [expr {$die_width - 2 * $margin}]
  set height [expr {$die_height - 2 * $margin}]
}
# whole pairs of sites and rows; the small allowance keeps a width that is already whole
# (a frozen outline) from rounding up a step
set width [expr {ceil($width / (2 * $site_width) - 1e-6) * 2 * $site_width}]
set height [expr {ceil($height / (2 * $row_height) - 1e-6) * 2 * $row_height}]
puts [format "floorplan: cells %.1f um2, padding %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $padding_area $macro_area $width $height]

initialize_floorplan \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# macro origins on the 48 nm grid of the m4 tracks, so the pins meet tracks; the macro lies
# east of x and inside the core. returns its east edge
proc place_at {inst x y orientation} {
  global core_y0 core_y1
  set step 0.048
  set master [$inst getMaster]
  set x [expr {ceil($x / $step - 1e-6) * $step}]
  set y [expr {max(ceil($core_y0 / $step - 1e-6) * $step, min($y, floor(($core_y1 - [microns [$master getHeight]]) / $step + 1e-6) * $step))}]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  return [microns [[$inst getBBox] xMax]]
}

# upright macros flush with the north edge. pins sit on each macro's west edge (r0), or east
# edge mirrored (my); pairs stand back to back, so every pin edge faces a channel or the middle
proc place_bank {macros x orientations} {
  global channel core_y1 tall_height
  set y [expr {$core_y1 - $tall_height}]
  foreach inst $macros orientation $orientations {
    if {$orientation eq "gap"} {
      set x [expr {$x + $channel}]
      continue
    }
    set x [place_at $inst $x $y $orientation]
  }
  return $x
}

# line buffer 1 from the west edge: a single macro facing east, then two pairs,
# the last facing east into the middle, where the first box, moments and divider sit
set west_order [list [lindex $line_buffer 0] {} [lindex $line_buffer 1] [lindex $line_buffer 2] {} [lindex $line_buffer 3] [lindex $line_buffer 4]]
set west_end [place_bank $west_order $core_x0 {MY gap R0 MY gap R0 MY}]

# line buffer 2 ends a channel short of the east edge: its first macro faces west into the middle
set east_width [expr {4 * $tall_width + 2 * $channel}]
set east_order [list [lindex $coef_buffer 0] [lindex $coef_buffer 1] {} [lindex $coef_buffer 2] [lindex $coef_buffer 3]]
set east_end [place_bank $east_order [expr {$core_x1 - $east_width}] {R0 MY gap R0 MY}]
puts [format "floorplan: middle between the banks %.1f um" [expr {$core_x1 - $east_width - $west_end}]]

# statistics macros in the south band's east half, flush with the south edge, two pairs
# back to back with a channel between them, west of the expander at the east pins
set stats_x [expr {$core_x1 - $::env(EAST_RESERVE_UM) - (4 * $small_width + $channel)}]
set x $stats_x
foreach inst $statistics orientation {R0 MY R0 MY} {
  set x [place_at $inst $x $core_y0 $orientation]
  if {$orientation eq "MY"} {
    set x [expr {$x + $channel}]
  }
}

foreach inst [concat $line_buffer $coef_buffer $statistics] {
  $inst setPlacementStatus FIRM
}

# taps every 25 um keep each cell within 30 um of one; rows are cut around the macros' halos
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

report_area $reports/floorplan_area.txt
set handle [open $reports/floorplan_macros.txt w]
foreach inst [concat $line_buffer $coef_buffer $statistics] {
  set box [$inst getBBox]
  puts $handle [format "%-60s %-18s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $handle

write_stage floorplan
