# SCAN FLOP SWAP
# dbInst swapMaster refuses masters with more pins, so each DFFHQN is rebuilt
# as the SDFH of the same drive under the same name. SDFH has only QN, like
# DFFHQN, so the function is unchanged while SE is low.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "No scan_en net in the netlist."
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match DFFHQN* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "No scan flop $scan_name for $name."
  }
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

utl::info FLW 912 "Swapped [llength $flops] flops for scan flops."
