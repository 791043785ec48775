read_db $::env(NETLIST_ODB)

# physical-only masters (taps, fill, end caps) have no signal pins and stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "netlist: leaving out [join $physical_only { }]"

write_verilog -remove_cells $physical_only $::env(NETLIST_VERILOG)
