# ROWS, ENDCAPS AND TAPS
# Rows beside a macro that come out shorter than 14 um get no tap, so they
# are removed with the halo cut. The macro row is laid out to leave none.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
