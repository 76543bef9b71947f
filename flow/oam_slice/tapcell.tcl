# Taps and end caps of the slice

# Rows stop a halo short of every macro, and every row piece gets an end cap,
# which is the tap cell, at both ends.
set tap_distance 20
tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source [file join [file dirname [info script]] fill_taps.tcl]
