# a mode's view read as the chip reads it: opensta without the sign-off helper, the kit's
# slow liberty, the hand-off netlist and the view alone. an error or a warning on the way
# fails the read
proc fail {message} {
  puts stderr "views_reference_read: $message"
  exit 1
}

# the kit's timing groups on output ports (STA-1212), as the platform's own file for openroad
# suppresses them; plain opensta names the command suppress_msg
suppress_msg 1212

sta::redirect_string_begin
set failed [catch {
  foreach lib [concat $::env(LIBS_SS) $::env(LIBS_SS_SLVT) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(READ_NETLIST)
  link_design $::env(TOP)
  read_sdc $::env(READ_SDC)
} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} {
  fail "$::env(READ_SDC): $message"
}
if {[regexp -line {^(Warning|Error).*$} $report line]} {
  fail "$::env(READ_SDC): $line"
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "$::env(READ_SDC) loaded the sign-off helper"
}

# every reference pin names one register clock pin of the hand-off netlist
set found 0
set handle [open $::env(READ_REFERENCE)]
foreach line [split [read $handle] \n] {
  # the line is no tcl list: the pin's escaped brackets stay as they are
  if {![regexp {^reference (\S+) (\S+)$} $line -> clock name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1 || ![get_property [lindex $pins 0] is_register_clock]} {
    fail "reference pin $name of $clock is not one register clock pin of $::env(READ_NETLIST)"
  }
  incr found
}
close $handle
if {$found == 0} {
  fail "$::env(READ_REFERENCE) names no reference pin"
}
puts "views_reference_read: $::env(READ_SDC) read without the sign-off helper, $found reference pins found in $::env(READ_NETLIST)"
