# NETLIST TRACING
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return "NULL"
}

proc is_flop { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [single_input $inst]
      if { $input == "NULL" } {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# A flop takes data across the clock boundary when a flop of the other
# clock lies within three gates of its D pin. The synchronizers' first stages
# have only their reset gate there.
proc takes_crossing { inst domains } {
  set own [dict get $domains [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  for { set level 0 } { $level < 4 } { incr level } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      set driver [net_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set source [$driver getInst]
      if { [is_flop $source] } {
        if { [dict exists $domains [$source getName]] && [dict get $domains [$source getName]] != $own } {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] } {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}
