# Taps and end caps of the slice

# Rows stop a halo short of every macro. Rows under 14 um are dropped, since
# they are too short for a tap and their cells would miss the 30 um rule.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
