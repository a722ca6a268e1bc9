set results build/flow/results/asap7/giraffa_rpu/[expr { [info exists ::env(FAULT_VARIANT)] ? $::env(FAULT_VARIANT) : "base" }]
read_db $results/6_final.odb
set block [ord::get_db_block]

# CHAIN ORDER
set chain_count 0
set file [open $results/4_scan_chains.txt]
while { [gets $file line] >= 0 } {
  if { [regexp {^chain } $line] } {
    set chain_flops($chain_count) {}
    incr chain_count
  } elseif { [regexp {^\s+(\S+)\s*$} $line -> name] } {
    lappend chain_flops([expr { $chain_count - 1 }]) $name
  }
}
close $file

# BROKEN LINK
# Only for the copy that signoff makes, since the edit of check-scan-sim-bad is
# written over the final database.
source tests/cases/scan_sim_broken_link.tcl
write_db $results/6_final.odb
