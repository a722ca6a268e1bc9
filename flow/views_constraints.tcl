# Each mode's SDC is written out flat, with the reference pins of the
# port budgets resolved on the routed tree at the slow corner.
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_slow.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEWS_MODE).sdc
