# clock nets, traced from the clock ports through the tree's buffers and inverters, the
# clock mux and the clock gates. each net is returned with a flag: 1 for a leaf net, which
# drives a register or memory clock pin, 0 for a trunk, which drives only tree cells

# the output net of a tree cell that the clock enters at this pin, or empty
proc clock_sink_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|CKINV|INV|HB)} $master] || [string match AO22* $master] || ([string match ICG* $master] && $pin eq "CLK")} {
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        return [$other getNet]
      }
    }
  }
  return ""
}

proc trace_clock_nets {block ports} {
  set found {}
  set todo {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend todo [$bterm getNet]
    }
  }
  set visited {}
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
        set leaf 1
      } else {
        set next [clock_sink_output $iterm]
        if {$next ne ""} {
          lappend todo $next
        }
      }
    }
    lappend found [list $net $leaf]
  }
  return $found
}
