# NETLIST EDIT AND PLACEMENT
# Sourced by eco/eco.tcl. Copies the changed cones of the patched netlist
# into the routed database, removes the logic left dead, makes the new
# registers scan flops in chain 0, and places the new cells with every other
# cell locked. Every net whose pins change is kept in touched_nets.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_EDITS)
set prefix eco1_

# START STATE
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# FILL
# The fillers go, so that new cells find room. The final stage fills again.
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 1100 "ECO: removed $fillers fill cells."

# REGISTERS BY NAME
# The flop type that yosys appends to a register's name is left out, so a
# register matches whatever its new type.
set register_of [dict create]
foreach inst [$block getInsts] {
  if { [is_flop $inst] } {
    set base [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] ""]
    dict set register_of $base $inst
  }
}

set made_nets [dict create]
proc new_net { name } {
  global block prefix made_nets
  if { ![dict exists $made_nets $name] } {
    set clean [regsub -all {[^A-Za-z0-9_]} $name _]
    if { [$block findNet $prefix$clean] != "NULL" } {
      utl::error FLW 1116 "ECO: net $prefix$clean exists already."
    }
    dict set made_nets $name [odb::dbNet_create $block $prefix$clean]
  }
  return [dict get $made_nets $name]
}

proc odb_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# An input port's loads hang behind its input buffer and the hold buffers
# ahead of it, so that new paths from the port see the same delay as the old.
proc port_load_net { name } {
  global block
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 1101 "ECO: no port $name."
  }
  set net [$bterm getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return $net
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set next [$iterm getNet]
      }
    }
    if { $next == "NULL" } {
      return $net
    }
    set net $next
  }
}

# NEW REGISTERS
# Each is the scan twin of its synthesized flop. Clock, scan enable and scan
# input come once its cone is in place.
set new_registers {}
foreach {name master pins} $eco_registers {
  regsub {^DFFHQN} $master SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 1102 "ECO: no scan flop $scan_name."
  }
  set inst [odb::dbInst_create $block $scan_master [odb_name $name]]
  lappend new_registers [list $inst $pins]
  dict set register_of [regsub {\$_[A-Z0-9_]+_$} $name ""] $inst
}

# LEAVES
set net_of [dict create]
foreach {net kind name pin} $eco_leaves {
  switch -- $kind {
    register - new_register {
      if { ![dict exists $register_of $name] } {
        utl::error FLW 1104 "ECO: no register $name in the database."
      }
      set iterm [[dict get $register_of $name] findITerm $pin]
      if { [$iterm getNet] == "NULL" } {
        $iterm connect [new_net $net]
      }
      dict set net_of $net [$iterm getNet]
    }
    port {
      dict set net_of $net [port_load_net $name]
    }
    macro - clock_gate {
      set inst [$block findInst [odb_name $name]]
      if { $inst == "NULL" } {
        utl::error FLW 1105 "ECO: no instance $name in the database."
      }
      dict set net_of $net [[$inst findITerm $pin] getNet]
    }
    default {
      utl::error FLW 1106 "ECO: leaf kind $kind."
    }
  }
}

proc net_for { name } {
  global net_of
  if { [dict exists $net_of $name] } {
    return [dict get $net_of $name]
  }
  return [new_net $name]
}

# CONE CELLS
set new_cells {}
foreach {name master pins} $eco_cells {
  set cell_master [$db findMaster $master]
  if { $cell_master == "NULL" } {
    utl::error FLW 1107 "ECO: no master $master."
  }
  set inst [odb::dbInst_create $block $cell_master $prefix[regsub -all {[^A-Za-z0-9_]} $name _]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [net_for $net]
  }
  lappend new_cells $inst
}

foreach item $new_registers {
  lassign $item inst pins
  foreach pin {D QN} {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] == "NULL" } {
      $iterm connect [net_for [dict get $pins $pin]]
    }
  }
}

# ENDPOINTS
# A changed register takes its new D net. A changed output keeps its output
# buffers, and the first of them takes the new net.
set cut_nets {}
set eco_end_pins [dict create]
set eco_end_ports {}
foreach {kind name net} $eco_endpoints {
  if { $kind eq "register" } {
    set inst [dict get $register_of $name]
    set iterm [$inst findITerm D]
    dict set eco_end_pins $iterm 1
  } else {
    lappend eco_end_ports $name
    set iterm "NULL"
    set port_net [[$block findBTerm $name] getNet]
    while { 1 } {
      set driver [net_driver $port_net]
      if { $driver == "NULL" } {
        utl::error FLW 1108 "ECO: output $name has no driver."
      }
      set inst [$driver getInst]
      set input [single_input $inst]
      if { ![string match BUF* [[$inst getMaster] getName]] || $input == "NULL" } {
        break
      }
      set iterm $input
      set port_net [$input getNet]
    }
    if { $iterm == "NULL" } {
      utl::error FLW 1109 "ECO: output $name has no output buffer."
    }
  }
  set old [$iterm getNet]
  set target [net_for $net]
  if { $old != "NULL" && $old == $target } {
    continue
  }
  if { $old != "NULL" } {
    lappend cut_nets $old
  }
  $iterm disconnect
  $iterm connect $target
}

# DEAD LOGIC
# Every cell that drives nothing any more goes, back to the registers, ports
# and macros.
set removed_cells {}
set touched_nets [dict create]
set destroyed_nets [dict create]
proc destroy_net { net } {
  global touched_nets destroyed_nets
  dict unset touched_nets $net
  dict set destroyed_nets $net 1
  odb::dbNet_destroy $net
}
proc sweep_dead { work } {
  global removed_cells touched_nets destroyed_nets
  set count 0
  while { [llength $work] > 0 } {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if { $net == "NULL" || [dict exists $destroyed_nets $net] } {
      continue
    }
    dict set touched_nets $net 1
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      continue
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      destroy_net $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [is_flop $inst] || [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if { $other == "NULL" || [$other getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        if { $other != $net && ([llength [$other getBTerms]] > 0 || [llength [$other getITerms]] > 1) } {
          set live 1
        }
      } else {
        lappend inputs $other
      }
    }
    if { $live } {
      continue
    }
    lappend removed_cells [$inst getName]
    incr count
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if { $other != "NULL" && [$iterm isOutputSignal] } {
        $iterm disconnect
        destroy_net $other
      }
    }
    odb::dbInst_destroy $inst
    lappend work {*}$inputs
  }
  return $count
}
sweep_dead $cut_nets
utl::info FLW 1110 "ECO: added [llength $new_cells] cells and [llength $new_registers] registers,\
  removed [llength $removed_cells] cells left driving nothing."

# SCAN CHAIN 0
# The new registers follow their partner in its chain, so the link stays on
# one leaf buffer. The partner's old successor takes the last new register.
set chain_lines [split [string trimright [read [set handle [open $::env(ECO_START_CHAINS)]]] "\n"] "\n"]
close $handle
set order [dict create]
set chain -1
foreach line $chain_lines {
  if { [regexp {^chain (\d+) } $line -> chain] } {
    continue
  }
  if { [string index $line 0] eq " " } {
    dict lappend order $chain [string trim $line]
  }
}

# The partner is the nearest existing register of the same clock behind the
# new register's D pin, or else ahead of its output.
proc partner_of { inst } {
  global is_new_register
  set clock [dict get $is_new_register [$inst getName]]
  foreach {direction start} [list back [[$inst findITerm D] getNet] ahead [[$inst findITerm QN] getNet]] {
    set nets [list $start]
    set seen [dict create]
    while { [llength $nets] > 0 } {
      set next {}
      foreach net $nets {
        if { $net == "NULL" || [dict exists $seen $net] } {
          continue
        }
        dict set seen $net 1
        if { $direction eq "back" } {
          set driver [net_driver $net]
          set sources [expr { $driver == "NULL" ? {} : [list [$driver getInst]] }]
        } else {
          set sources {}
          foreach iterm [$net getITerms] {
            if { [$iterm isInputSignal] } {
              lappend sources [$iterm getInst]
            }
          }
        }
        foreach source $sources {
          if { [is_flop $source] } {
            if { ![dict exists $is_new_register [$source getName]] &&
                 [clock_port [$source findITerm CLK]] eq $clock } {
              return $source
            }
            continue
          }
          foreach iterm [$source getITerms] {
            set other [$iterm getNet]
            if { $other == "NULL" } {
              continue
            }
            if { ($direction eq "back" && [$iterm isInputSignal]) ||
                 ($direction eq "ahead" && [$iterm isOutputSignal]) } {
              lappend next $other
            }
          }
        }
      }
      set nets $next
    }
  }
  return ""
}

set is_new_register [dict create]
foreach item $new_registers {
  lassign $item inst pins
  dict set is_new_register [$inst getName] [dict get $pins CLK]
}

foreach item $new_registers {
  lassign $item inst pins
  set partner [partner_of $inst]
  if { $partner eq "" } {
    utl::error FLW 1103 "ECO: no register of [dict get $pins CLK] behind [$inst getName]."
  }
  [$inst findITerm CLK] connect [[$partner findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$partner findITerm SE] getNet]

  set partner_name [$partner getName]
  set found ""
  dict for {index names} $order {
    set position [lsearch -exact $names $partner_name]
    if { $position >= 0 } {
      set found $index
      break
    }
  }
  if { $found eq "" } {
    utl::error FLW 1111 "ECO: $partner_name is in no chain."
  }
  set names [dict get $order $found]
  if { $position + 1 < [llength $names] } {
    set next_pin [[$block findInst [lindex $names [expr { $position + 1 }]]] findITerm SI]
  } else {
    set next_pin [[$block findInst "scan_out_gate_scan_out_${found}_"] findITerm A]
  }
  set old [$next_pin getNet]
  $next_pin disconnect
  [$inst findITerm SI] connect [scan_output_net $partner]
  $next_pin connect [scan_output_net $inst]
  dict set eco_end_pins [$inst findITerm SI] 1
  dict set eco_end_pins $next_pin 1
  set removed [sweep_dead [list $old]]
  dict set order $found [linsert $names [expr { $position + 1 }] [$inst getName]]
  utl::info FLW 1112 "ECO: [$inst getName] follows $partner_name in chain $found; $removed cells left driving nothing removed."
}

set handle [open $::env(ECO_CHAINS) w]
foreach line $chain_lines {
  if { [regexp {^chain (\d+) (\S+) (\S+) (\S+) \d+$} $line -> index domain scan_in scan_out] } {
    puts $handle "chain $index $domain $scan_in $scan_out [llength [dict get $order $index]]"
    foreach name [dict get $order $index] {
      puts $handle "  $name"
    }
  } elseif { [string index $line 0] ne " " } {
    puts $handle $line
  }
}
close $handle

# PLACEMENT
# Each new cell starts at the mean place of the cells it connects to, found
# again a few times so that cells inside a cone settle between their leaves.
# Detailed placement then legalizes them with every other cell locked.
set added [concat $new_cells [lmap item $new_registers { lindex $item 0 }]]
foreach inst $added {
  if { [$block findInst [$inst getName]] == "NULL" } {
    utl::error FLW 1117 "ECO: new cell [$inst getName] was swept."
  }
}
set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set place [dict create]
foreach inst $added {
  dict set place [$inst getName] {}
}
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        set other_name [$other_inst getName]
        if { [dict exists $is_new $other_name] } {
          set point [dict get $place $other_name]
          if { $point eq "" } {
            continue
          }
        } else {
          set box [$other_inst getBBox]
          set point [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
        }
        set sum_x [expr { $sum_x + [lindex $point 0] }]
        set sum_y [expr { $sum_y + [lindex $point 1] }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set place [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $added {
  set point [dict get $place [$inst getName]]
  if { $point eq "" } {
    utl::error FLW 1113 "ECO: [$inst getName] connects to no placed cell."
  }
  $inst setLocation [expr { int([lindex $point 0]) }] [expr { int([lindex $point 1]) }]
  $inst setPlacementStatus PLACED
}

# Legalizes every cell that the start lacks with the start's cells locked,
# stops if one of those moved, and gives them back their status. Returns the
# cells that the start lacks.
proc place_new_cells { stage } {
  global block start_place
  foreach inst [$block getInsts] {
    if { [dict exists $start_place [$inst getName]] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set new {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_place $name] } {
      lappend new $inst
      continue
    }
    lassign [dict get $start_place $name] x y orient status
    if { [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient } {
      utl::error FLW 1114 "ECO: $name moved in the $stage."
    }
    $inst setPlacementStatus $status
  }
  return $new
}
place_new_cells placement
check_placement

# TOUCHED NETS
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched_nets $net 1
    }
  }
}

# RECORD
set handle [open $::env(ECO_CHANGES) w]
foreach inst $added {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_cells {
  puts $handle "removed $name"
}
close $handle
utl::info FLW 1115 "ECO: [llength $added] cells placed, [llength $removed_cells] removed, no other cell moved."
