set failures 0
proc emit { text } {
  global output
  puts $text
  if { [info exists output] } {
    puts $output $text
  }
}

proc fail { text } {
  global failures
  emit "FAIL  $text"
  incr failures
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc ps { seconds } {
  return [format "%+.1f" [expr { $seconds * 1e12 }]]
}

# Each timed path of a query as {slack endpoint startpoint launch capture
# max_delay}. Path ends go stale at the next query, so only these values
# are kept.
proc timed_paths { side args } {
  set paths {}
  foreach end [find_timing_paths -path_delay $side {*}$args] {
    if { [$end is_unconstrained] } {
      continue
    }
    lappend paths [list [$end slack] [get_full_name [$end pin]] \
      [get_full_name [get_property $end startpoint]] \
      [get_name [get_property $end startpoint_clock]] [get_name [$end target_clk]] \
      [$end is_path_delay]]
  }
  return $paths
}

proc least_slack { paths } {
  return [lindex [lsort -real -index 0 $paths] 0]
}

# Keeps the path with the least slack for each key in the named dict.
proc keep_worst { worst_name key path } {
  upvar $worst_name worst
  if { ![dict exists $worst $key] || [lindex $path 0] < [lindex [dict get $worst $key] 0] } {
    dict set worst $key $path
  }
}

set mode [setting CLOCK_GROUP_MODE]
set corner [setting CLOCK_GROUP_CORNER]
set output [open [setting CLOCK_GROUP_OUT] a]

set status [catch {
  # INPUT FILES
  set library_variables {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
  if { ![dict exists $library_variables $corner] } {
    error "unknown corner '$corner', expected one of [dict keys $library_variables]"
  }
  set libraries [concat [setting [dict get $library_variables $corner]] [setting ADDITIONAL_LIBS]]
  set database [setting CLOCK_GROUP_ODB]
  set spef [setting CLOCK_GROUP_SPEF]
  set sdc [setting CLOCK_GROUP_SDC]
  set missing 0
  foreach file [concat $database $spef $sdc $libraries] {
    if { ![file readable $file] } {
      fail "$mode $corner: missing file $file"
      incr missing
    }
  }
  if { $missing > 0 } {
    error "missing files" "" REPORTED
  }
  emit [format "%-5s %-2s files: %s %s %s" $mode $corner $database $spef $sdc]

  # CLOCK GATE ARCS
  # The kit's ICG cells put the condition ENA | (!ENA & SE) on a GCLK fall
  # arc. With scan_en held at 1 the timer finds it always true and then drops
  # the unconditional CLK to GCLK arc, which carries the rising edge, so every
  # gated register loses its clock in shift. The session reads copies of
  # those files without that condition.
  set liberty_copies [file join [file dirname [setting CLOCK_GROUP_OUT]] clock_groups_liberty]
  set liberty_files {}
  foreach library $libraries {
    if { [file extension $library] ne ".lib" } {
      lappend liberty_files $library
      continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    set pattern {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if { [regsub -all $pattern $text {\1} text] == 0 } {
      lappend liberty_files $library
      continue
    }
    file mkdir $liberty_copies
    set copy [file join $liberty_copies [file tail $library]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend liberty_files $copy
  }

  # LIBRARIES, DATABASE AND PARASITICS
  # One corner a session: the slow or fast cell views with the single
  # typical view of the SRAMs.
  foreach library $liberty_files {
    read_liberty $library
  }
  read_db $database
  read_spef $spef

  # ANNOTATION
  # A routed net has wire and at least two terminals, and every one must
  # take its parasitics from the SPEF. Dangling port and SRAM outputs have
  # no wire and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { [regexp -all {Found \d+} $annotation] != 2 } {
    error "report_parasitic_annotation printed no driver counts"
  }
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      incr routed
    }
  }
  set bare 0
  foreach line [split $annotation "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set terminal [$block findBTerm $name]
    if { $terminal eq "NULL" } {
      set terminal [$block findITerm $name]
    }
    if { $terminal eq "NULL" } {
      incr bare
      continue
    }
    set net [$terminal getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      incr bare
    }
  }
  set annotated [expr { $routed - $bare }]
  if { $routed == 0 || $bare > 0 } {
    fail "$mode $corner: [file tail $spef] annotates $annotated of $routed routed nets"
    error "parasitics incomplete" "" REPORTED
  }
  emit [format "%-5s %-2s parasitics: %s annotates %d of %d routed nets" $mode $corner [file tail $spef] $annotated $routed]

  # CONSTRAINTS
  set_operating_conditions -analysis_type on_chip_variation
  set ::clock_tree_built 1
  read_sdc $sdc
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

  # CLOCK EDGES AT THE REGISTERS
  set registers [all_registers -clock_pins]
  set unclocked 0
  foreach pin $registers {
    if { [string match *INF [get_property $pin arrival_max_rise]]
         || [string match *INF [get_property $pin arrival_max_fall]] } {
      incr unclocked
    }
  }
  if { $unclocked > 0 } {
    fail "$mode $corner: $unclocked of [llength $registers] register clock pins miss a clock edge"
  }

  # CLOCK GROUPS
  # Every timed path falls in exactly one group: between registers and SRAMs
  # by launch and capture clock, from an input port by launch clock, or from
  # a register or SRAM to an output port by capture clock.
  foreach {side check} {max setup min hold} {
    set groups {}
    set found {}

    foreach launch $clocks {
      foreach capture $clocks {
        set name [expr { $launch eq $capture ? $launch : "${launch}_to_$capture" }]
        lappend groups $name
        set paths [timed_paths $side -from [all_registers -clock $launch -clock_pins] \
                     -to [all_registers -clock $capture -data_pins]]
        if { [llength $paths] } {
          dict set found $name [least_slack $paths]
          if { $check eq "setup" && $launch ne $capture } {
            set max_delay_only($name) [lindex [least_slack $paths] 5]
          }
        }
      }
    }

    # Each input port is timed alone, and its paths go to the group of the
    # clock its input delay refers to.
    foreach clock $clocks {
      lappend groups ${clock}_inputs
    }
    foreach port [all_inputs -no_clocks] {
      foreach path [timed_paths $side -from $port] {
        keep_worst found [lindex $path 3]_inputs $path
      }
    }

    # Output ports go by the capture clock of their output delay. The query
    # returns the worst path to each port in each clock's path group.
    foreach clock $clocks {
      lappend groups ${clock}_outputs
    }
    foreach path [timed_paths $side -from $registers -to [all_outputs] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      keep_worst found [lindex $path 4]_outputs $path
    }

    # REPORT
    set worst ""
    foreach name $groups {
      if { [dict exists $found $name] } {
        lassign [dict get $found $name] slack endpoint startpoint launch capture max_delay
        emit [format "%-5s %-2s %-14s %-5s %8s ps  %s  (from %s)%s" $mode $corner $name $check \
          [ps $slack] $endpoint $startpoint [expr { $max_delay ? ", max delay" : "" }]]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
        continue
      }

      # A crossing has set_max_delay with set_false_path -hold, so it has no
      # hold path, but its setup path must be a max-delay path.
      if { $check eq "hold" && [info exists max_delay_only($name)] && $max_delay_only($name) } {
        emit [format "%-5s %-2s %-14s %-5s %8s     max delay only" $mode $corner $name $check none]
        continue
      }
      fail "$mode $corner $name $check: no path"
    }

    # The groups must hold the timer's own worst path, or a path escaped them.
    set timer [sta::worst_slack_cmd $side]
    if { $worst eq "" || abs($worst - $timer) > 1e-15 } {
      fail "$mode $corner $check: worst over the groups [expr { $worst eq "" ? "none" : "[ps $worst] ps" }],\
        timer's worst [ps $timer] ps"
    } else {
      emit [format "%-5s %-2s %-14s %-5s %8s ps  the timer's worst" $mode $corner all $check [ps $worst]]
    }
  }
} message options]

if { $status != 0 && [dict get $options -errorcode] ne "REPORTED" } {
  fail "$mode $corner: clock group report did not complete: $message"
}
close $output
if { $failures > 0 } {
  exit 1
}
exit 0
