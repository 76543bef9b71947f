# Timing session of a view: one corner, the flow's mode, no driving cell
#
# The caller names itself in view_label. Only this corner's libraries are
# loaded, since with several corners in one session the fast view gets the
# slow corner's clock-to-output.

foreach name {VIEW_LIBS VIEW_ODB VIEW_SPEF VIEW_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$view_label: $name is not set"
  }
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Gate model
# JOINT_INPUTS (0 or 1) sets the router's model of a gate's inputs that carry
# one signal. Unset, the router keeps its default.
if { [info exists ::env(JOINT_INPUTS)] && $::env(JOINT_INPUTS) ne "" } {
  if { $::env(JOINT_INPUTS) ni {0 1} } {
    error "$view_label: JOINT_INPUTS is $::env(JOINT_INPUTS), not 0 or 1"
  }
  if { ![info exists ::env(JOINT_INPUTS_HOOK)] || ![file readable $::env(JOINT_INPUTS_HOOK)] } {
    error "$view_label: JOINT_INPUTS is set, but JOINT_INPUTS_HOOK names no readable file"
  }
  source $::env(JOINT_INPUTS_HOOK)
  joint_inputs $::env(JOINT_INPUTS)
  puts "$view_label: joint inputs $::env(JOINT_INPUTS)"
}

read_spef $::env(VIEW_SPEF)

# Constraints
set ::env(SDC_VIEWS) 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
