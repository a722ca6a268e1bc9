# SCAN CHAINS BY CLOCK LEAF
# Sourced by cts_repair.tcl once the tree is built and before any repair.
# Global placement stitched the chains by location, before the tree
# existed, so neighbouring flops of a chain often hung on different leaf
# buffers, tens of ps apart at the fast corner, and every such link needed
# hold buffers. Here each chain is stitched again so that consecutive flops
# share a leaf buffer wherever they can:
#   - the flops of each clock are grouped by the buffer that drives their
#     clock pin;
#   - the groups are visited in columns of SCAN_RESTITCH_COLUMN um from west
#     to east, up one column and down the next, so each step between groups
#     is short;
#   - within a group the flops follow a nearest-neighbour walk, which starts
#     at the flop nearest the end of the previous group.
# Chain 0 takes the hclk flops; the clk sequence is cut into equal slices,
# one a chain, as at placement. Each chain keeps its scan input net (the
# port or its buffer) and its scan_out gate. Buffers left driving nothing
# are removed. The new order is written to SCAN_ORDER_FILE.
source [file join [file dirname [info script]] netlist_trace.tcl]

namespace eval restitch {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
}

proc restitch::center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The flop that drives a scan input, or "" for a port.
proc restitch::source_flop { net } {
  variable block
  set name [lindex [scan_source $net] 0]
  if { [$block findBTerm $name] != "NULL" } {
    return ""
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" || ![is_flop $inst] } {
    utl::error FLW 993 "A scan input comes from $name."
  }
  return $inst
}

proc restitch::cross_links { } {
  variable block
  set cross 0
  set links 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set source [source_flop [[$inst findITerm SI] getNet]]
    if { $source ne "" } {
      incr links
      if { [leaf_buffer $source] ne [leaf_buffer $inst] } {
        incr cross
      }
    }
  }
  return [list $links $cross]
}

# Nearest-neighbour walk through one group, from the point given.
proc restitch::walk { insts x y } {
  set left {}
  foreach inst $insts {
    lappend left [concat [list $inst] [center $inst]]
  }
  set order {}
  while { [llength $left] > 0 } {
    set best -1
    set best_distance 0
    set index 0
    foreach item $left {
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}

# The flops of one clock in leaf order.
proc restitch::order { insts } {
  variable dbu
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [leaf_buffer $inst] $inst
  }
  set column [expr { $::env(SCAN_RESTITCH_COLUMN) * $dbu }]
  set x_min ""
  set keyed {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend keyed [list $name [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
  set x_min [tcl::mathfunc::min {*}[lmap item $keyed { lindex $item 1 }]]
  set tour {}
  foreach item $keyed {
    set band [expr { int(([lindex $item 1] - $x_min) / $column) }]
    set along [expr { $band % 2 ? -[lindex $item 2] : [lindex $item 2] }]
    lappend tour [list $band $along [lindex $item 0]]
  }
  set tour [lsort -integer -index 0 [lsort -integer -index 1 $tour]]
  set order {}
  set x $x_min
  set y 0
  foreach item $tour {
    set walked [walk [dict get $groups [lindex $item 2]] $x $y]
    set order [concat $order $walked]
    lassign [center [lindex $walked end]] x y
  }
  return [list $order [dict size $groups]]
}

# Removes buffers and inverters whose output drives nothing, back along the
# nets given, and nets that a flop drives into nothing.
proc restitch::sweep { nets } {
  set removed 0
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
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
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if { [is_flop $inst] } {
      odb::dbNet_destroy $net
      continue
    }
    set input [single_input $inst]
    if { $input == "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if { $upstream != "NULL" } {
      lappend nets $upstream
    }
  }
  return $removed
}

proc restitch::run { } {
  variable block
  lassign [cross_links] links cross
  utl::info FLW 990 "Scan links before restitching: $links between flops, $cross across leaf buffers."

  # FLOPS, CHAIN INPUTS AND OUTPUT GATES
  lassign [scan_flops_by_clock $block] flops domain_of
  set in_net [dict create]
  foreach inst [concat [dict get $flops clk] [dict get $flops hclk]] {
    set net [[$inst findITerm SI] getNet]
    set name [lindex [scan_source $net] 0]
    if { [regexp {^scan_in\[(\d+)\]$} $name -> index] } {
      dict set in_net $index $net
    } elseif { [source_flop $net] eq "" } {
      utl::error FLW 991 "Scan input of [$inst getName] comes from port $name."
    }
  }
  set chain_count [dict size $in_net]
  set gates [dict create]
  for { set index 0 } { $index < $chain_count } { incr index } {
    set gate [$block findInst "scan_out_gate_scan_out_${index}_"]
    if { $gate == "NULL" || ![dict exists $in_net $index] } {
      utl::error FLW 994 "Chain $index has no scan input or no scan_out gate."
    }
    dict set gates $index [$gate findITerm A]
  }

  # ORDER
  lassign [order [dict get $flops hclk]] hclk_order hclk_groups
  lassign [order [dict get $flops clk]] clk_order clk_groups
  utl::info FLW 995 "Leaf groups: $hclk_groups on hclk, $clk_groups on clk."
  set chains [list $hclk_order]
  set clk_chains [expr { $chain_count - 1 }]
  set total [llength $clk_order]
  for { set chain 0 } { $chain < $clk_chains } { incr chain } {
    set first [expr { $chain * $total / $clk_chains }]
    set last [expr { ($chain + 1) * $total / $clk_chains - 1 }]
    lappend chains [lrange $clk_order $first $last]
  }

  # A chain must not end on a flop that takes data across the clock
  # boundary, such as a synchronizer's first stage.
  set chains [keep_crossings_off_chain_ends $chains $domain_of]

  # DISCONNECT
  set old_nets {}
  foreach domain {clk hclk} {
    foreach inst [dict get $flops $domain] {
      set iterm [$inst findITerm SI]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }
  dict for {index pin} $gates {
    lappend old_nets [$pin getNet]
    $pin disconnect
  }

  # CONNECT
  set chain_file [open $::env(SCAN_ORDER_FILE) w]
  puts $chain_file "# chain domain scan_in scan_out length, then one flop a line from scan_in"
  set index 0
  foreach chain $chains {
    set domain [expr { $index == 0 ? "hclk" : "clk" }]
    set source [dict get $in_net $index]
    puts $chain_file "chain $index $domain scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach inst $chain {
      [$inst findITerm SI] connect $source
      set source [scan_output_net $inst]
      puts $chain_file "  [$inst getName]"
    }
    [dict get $gates $index] connect $source
    utl::info FLW 996 "Scan chain $index ($domain): [llength $chain] flops."
    incr index
  }
  close $chain_file

  # SWEEP
  set live [dict create]
  foreach net $old_nets {
    if { $net != "NULL" } {
      dict set live $net 1
    }
  }
  set removed [sweep [dict keys $live]]
  utl::info FLW 997 "Removed $removed buffers left driving nothing."

  lassign [cross_links] links cross
  utl::info FLW 998 "Scan links after restitching: $links between flops, $cross across leaf buffers."
}

restitch::run
