# Nightjar-OAM top level from release 1.2, in ps and fF

# The released constraints hold, read without their input driver. The
# released file must stay as it is, since release 1.0's layout is rebuilt
# from it.
set released_views [array get ::env SDC_VIEWS]
set ::env(SDC_VIEWS) 1
source [file join [file dirname [file normalize [info script]]] nightjar_oam.sdc]
unset ::env(SDC_VIEWS)
array set ::env $released_views

# Slices
# The released constraints take the slices' early arcs 10% short. The views
# of release 1.2 are written from sign-off's extraction and time within 1 ps
# or 1% of the slice's own netlist, so the slices take the common 5%.
if {[llength [get_lib_cells -quiet */oam_slice]] > 0} {
  set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]
}

# Drivers
# The inputs take a BUFx2 on both sides, as the released constraints do. The
# chip's driver of an input is not known here, so the top's hold repair and
# its own port check set IDEAL_INPUT_DRIVER, which times hold with an ideal
# one and setup behind the BUFx2.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  if {[info exists ::env(IDEAL_INPUT_DRIVER)] && $::env(IDEAL_INPUT_DRIVER)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk axi_clk alarm_clk}]
    set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  } else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  }
}
