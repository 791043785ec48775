# slow corner for setup and hold, fast corner for hold, in one session. the memories have a
# typical view only, so it serves both corners
proc read_corner_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners ss ff
  foreach lib [concat $::env(LIBS_SS) $::env(LIBS_SS_SLVT) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }
}

proc read_stage_corners {name} {
  read_corner_libraries
  read_db $::env(BUILD)/$name.odb
}

# the product rule's padding, again before every legalisation
proc set_rule_padding {} {
  set_placement_padding -masters $::rules_padding_masters -left $::rules_padding_sites -right $::rules_padding_sites
}

# supplies of added cells; a supply pin left open fails the stage
proc connect_supplies {stage} {
  global_connect
  set open_supplies 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    error "$stage: $open_supplies supply pins are unconnected"
  }
}

# worst setup and hold slack at each corner, in ps
proc write_corner_slacks {file} {
  set handle [open $file w]
  foreach corner {ss ff} {
    puts $handle [format "%s worst_setup_slack_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts $handle [format "%s total_negative_setup_slack_ps %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
    puts $handle [format "%s worst_hold_slack_ps %.1f" $corner [sta::worst_slack -corner $corner -min]]
    puts $handle [format "%s total_negative_hold_slack_ps %.1f" $corner [sta::total_negative_slack -corner $corner -min]]
  }
  close $handle
  puts [exec cat $file]
}
