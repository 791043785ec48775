source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)
set stage $::env(STAGE)
set corner $::env(CORNER)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict create ss [concat $::env(LIBS_SS) $::env(LIBS_SS_SLVT)] ff $::env(LIBS_FF)]
foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/$stage.odb

# a placed database has no extraction, so its wires are estimated; trials only
if {$stage in {place cts}} {
  set_layer_parasitics
  estimate_parasitics -placement
  set parasitics placement_estimate
} else {
  read_spef $::env(BUILD)/$stage.spef
  set parasitics $::env(BUILD)/$stage.spef
}

# the chip's driver and load on every input, and the derates, from the file that every mode
# sources. the modes' own files are not read: their case analysis holds the two controls
# still, and their clocks and port budgets would add arrivals from registers and other ports
read_sdc constraints/$::env(TOP).ports.sdc

# clock mux: the one cell that both clock ports drive
proc port_loads {port} {
  set cells {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    lappend cells [[$iterm getInst] getName]
  }
  return [lsort -unique $cells]
}
set scan_clock_loads [port_loads scan_clk]
set mux_cells {}
foreach cell [port_loads vclk] {
  if {$cell in $scan_clock_loads} {
    lappend mux_cells $cell
  }
}
if {[llength $mux_cells] != 1} {
  error "settle: [llength $mux_cells] cells take both clock ports, expected 1"
}
set clock_mux [lindex $mux_cells 0]

# both clocks stand low while a control changes, so no edge passes the mux: its select pins
# end the paths here, and the tree behind it is left out
set_disable_timing [get_cells $clock_mux]

# reset selection: the cells where test_mode meets rst_n, each with an input that test_mode
# reaches and rst_n does not, and an input that rst_n reaches. the internal reset behind them
# ends at register inputs, which the endpoints below give
proc fanout_pins {port} {
  set pins [dict create]
  foreach pin [get_fanout -from [get_ports $port] -flat] {
    dict set pins [get_full_name $pin] $pin
  }
  return $pins
}
set test_mode_cone [fanout_pins test_mode]
set reset_cone [fanout_pins rst_n]
set reset_select {}
dict for {name pin} $test_mode_cone {
  if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || [dict exists $reset_cone $name]} {
    continue
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[dict exists $reset_cone [get_full_name $other]]} {
      lappend reset_select $pin
      break
    }
  }
}

# class of an endpoint: the kind of cell and its library pin
proc endpoint_class {pin clock_mux} {
  if {[get_property $pin is_port]} {
    return output/[get_full_name $pin]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  set pin_name [get_property $pin lib_pin_name]
  if {[$inst getName] eq $clock_mux} {
    return clock_mux/select
  }
  if {[$master isBlock]} {
    return memory/[regsub {\[\d+\]$} $pin_name ""]
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate/$pin_name
  }
  if {[$master isSequential]} {
    if {[$master findMTerm SE] ne "NULL"} {
      return scan_flop/$pin_name
    }
    return flop/$pin_name
  }
  return logic/[$master getName]/$pin_name
}

# latest and earliest arrival over both edges, in ps; a pin that its control reaches without
# an arrival stops the script
proc pin_arrivals {pin} {
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  if {abs($late) > 1e6 || abs($early) > 1e6} {
    error "settle: [get_full_name $pin] has no arrival"
  }
  return [list $late $early]
}

proc class_line {control class pins} {
  set late {-1 ""}
  set early {1e9 ""}
  foreach pin $pins {
    lassign [pin_arrivals $pin] pin_late pin_early
    if {$pin_late > [lindex $late 0]} {
      set late [list $pin_late [get_full_name $pin]]
    }
    if {$pin_early < [lindex $early 0]} {
      set early [list $pin_early [get_full_name $pin]]
    }
  }
  return [format "arrival %s %s pins %d max_ps %.1f at %s min_ps %.1f at %s" $control $class \
            [llength $pins] [lindex $late 0] [lindex $late 1] [lindex $early 0] [lindex $early 1]]
}

# one control at a time, each change at its port at time 0, with every other input port
# disabled so that no other arrival reaches the same pins
set_disable_timing [all_inputs]
set required [dict create scan_en {scan_flop/SE clock_gate/SE clock_mux/select} test_mode {clock_mux/select reset_select}]
set lines {}
foreach control {scan_en test_mode} {
  unset_disable_timing [get_ports $control]
  set_input_delay 0 [get_ports $control]
  # the timer builds its graph on demand, and a pin property alone does not ask for it
  sta::find_timing_cmd 1

  set classes [dict create]
  foreach pin [get_fanout -from [get_ports $control] -flat -endpoints_only] {
    dict lappend classes [endpoint_class $pin $clock_mux] $pin
  }
  if {$control eq "test_mode"} {
    dict set classes reset_select $reset_select
  }
  foreach class [dict get $required $control] {
    if {![dict exists $classes $class] || [llength [dict get $classes $class]] == 0} {
      error "settle: $control reaches no pin of class $class"
    }
  }
  foreach class [lsort [dict keys $classes]] {
    lappend lines [class_line $control $class [dict get $classes $class]]
  }

  unset_input_delay [get_ports $control]
  set_disable_timing [get_ports $control]
}

set handle [open $::env(SETTLE_REPORT) w]
puts $handle "stage $stage"
puts $handle "corner $corner"
puts $handle "parasitics $parasitics"
puts $handle "clock_mux $clock_mux"
foreach line $lines {
  puts $handle $line
}
close $handle
puts [exec cat $::env(SETTLE_REPORT)]
