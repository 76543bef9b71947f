# Taps and end caps of the top

# Rows stop a halo short of every slice. Pieces under 14 um are dropped,
# which takes the channels between the slices.
set tap_distance 20
tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

source [file join [file dirname [info script]] .. oam_slice fill_taps.tcl]
