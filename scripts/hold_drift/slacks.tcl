# HOLD SLACK AT EVERY ENDPOINT, FAST CORNER
# Writes the worst hold slack of each register data pin and macro input of
# one database at the fast corner, on the parasitics named:
#   DRIFT_ODB    database
#   DRIFT_SPEF   extracted parasitics, or empty for the flow's placement
#                estimate (the platform's layer figures, clock wires on M5
#                as at the tree stage)
#   DRIFT_SDC    constraints (flow.sdc: scan_en free, so D and SI are both
#                timed)
#   DRIFT_OUT    table to write: pin, slack in ps
# One corner is loaded, as at sign-off.
proc setting { name } {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
  return $::env($name)
}

foreach variable {BC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
  foreach library [setting $variable] {
    read_liberty $library
  }
}
read_db [setting DRIFT_ODB]
set ::clock_tree_built 1
read_sdc [setting DRIFT_SDC]
set_propagated_clock [all_clocks]
if { [setting DRIFT_SPEF] ne "" } {
  read_spef [setting DRIFT_SPEF]
} else {
  source [setting LAYER_PARASITICS_FILE]
  set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]
  estimate_parasitics -placement
}

set pins [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set out [open [setting DRIFT_OUT] w]
set written 0
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if { $slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e6 } {
    continue
  }
  puts $out "[get_full_name $pin]\t[format %.2f $slack]"
  incr written
}
close $out
if { $written == 0 } {
  error "no endpoint with a hold slack"
}
utl::info FLW 989 "Wrote the hold slack of $written endpoints."
