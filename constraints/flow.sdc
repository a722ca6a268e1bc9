# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] func.sdc]

# TEST CONTROL
# The flow leaves scan_en free from the clock tree onwards. With it at 0 the
# timer drops the SI checks, so the short flop-to-flop shift paths would get
# no hold repair. Sign-off still holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
