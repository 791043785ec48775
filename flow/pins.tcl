source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)
read_stage floorplan

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1

# the band south of the upright macros carries the video from west to east
set band_top $core_y1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]])}]
  }
}
set low [expr {$core_y0 + 5}]
set high [expr {$band_top - 5}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# video in on the west edge, out on the east edge, both at the band's height, bus order kept
set video_in [concat [bus s_axis_tdata 24] s_axis_tvalid s_axis_tuser s_axis_tlast]
set video_out [concat [bus m_axis_tdata 24] m_axis_tvalid m_axis_tuser m_axis_tlast]
set_io_pin_constraint -group -order -pin_names $video_in -region left:$low-$high
set_io_pin_constraint -group -order -pin_names $video_out -region right:$low-$high

# clocks, reset and test in the middle of the south edge, the two clocks side by side
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set south [concat [bus scan_in 8] rst_n test_mode scan_en scan_clk vclk [bus scan_out 8]]
set_io_pin_constraint -group -order -pin_names $south -region bottom:[expr {$middle - 15}]-[expr {$middle + 15}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 10 -min_distance 0.5

set handle [open $reports/pins.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
  set box [$bterm getBBox]
  puts $handle [format "%-20s %s %9.3f %9.3f" [$bterm getName] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $handle

write_stage pins
