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

# SCAN FLOPS AND LINKS
# The scan flops of each clock port, and each flop's clock port by name.
proc scan_flops_by_clock { block } {
  set domain_of [dict create]
  set flops {clk {} hclk {}}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if { ![dict exists $flops $port] } {
      utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$port', not clk or hclk."
    }
    dict lappend flops $port $inst
    dict set domain_of [$inst getName] $port
  }
  return [list $flops $domain_of]
}

# The net on a flop's QN, made if the pin has none. SDFH has only QN, so
# every stage of a chain inverts the shifted data.
proc scan_output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The buffer that drives a flop's clock pin, by name, or the port.
proc leaf_buffer { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    return ""
  }
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    return "port"
  }
  return [[$driver getInst] getName]
}

# Walks back from a scan input through buffers, inverters and the AND2 ahead
# of each scan output (which passes the chain on A while scan_en is high) to
# the flop or input port that drives it. Returns its name, or what stopped
# the walk, and the inverters on the way.
proc scan_source { net } {
  set inversions 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return [list "no driver on [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [is_flop $inst] } {
      return [list [$inst getName] $inversions]
    }
    if { [string match scan_out_gate_* [$inst getName]] && [string match AND2* $master] } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set input [single_input $inst]
    if { ![regexp {^(BUF|HB|INV)} $master] || $input == "NULL" } {
      return [list "[$inst getName] ($master)" $inversions]
    }
    if { [string match INV* $master] } {
      incr inversions
    }
    set net [$input getNet]
  }
  return [list "an unconnected pin" $inversions]
}

# A chain must not end on a flop that takes data across the clock boundary,
# such as a synchronizer's first stage, since its output would then reach a
# port directly. Such a flop moves from the end of its chain to the end, one
# place up, and so on, until the chain ends on another flop.
proc keep_crossings_off_chain_ends { chains domain_of } {
  set index 0
  foreach chain $chains {
    set position [expr { [llength $chain] - 1 }]
    while { $position > 0 && [takes_crossing [lindex $chain $position] $domain_of] } {
      incr position -1
    }
    if { $position < [llength $chain] - 1 } {
      set keep [lindex $chain $position]
      set chain [lreplace $chain $position $position]
      lappend chain $keep
      lset chains $index $chain
    }
    incr index
  }
  return $chains
}
