# The top with every slice copy as its netlist, at one corner and mode
#
# The caller sets session_label, session_libs, session_sdc and session_mode.

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF TOP_PORT_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$session_label: $name is not set"
  }
}
foreach file [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(TOP_PORT_SDC) \
                $session_sdc {*}$session_libs] {
  if { ![file readable $file] } {
    error "$session_label: $file is missing"
  }
}

# Design
foreach lib $session_libs {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nightjar_oam

# Gate model
# JOINT_INPUTS (0 or 1) sets the router's model of a gate's inputs that carry
# one signal. Unset, the router keeps its default.
set joint_inputs_set [expr { [info exists ::env(JOINT_INPUTS)] && $::env(JOINT_INPUTS) ne "" }]
if { $joint_inputs_set } {
  if { $::env(JOINT_INPUTS) ni {0 1} } {
    error "$session_label: JOINT_INPUTS is $::env(JOINT_INPUTS), not 0 or 1"
  }
  if { ![info exists ::env(JOINT_INPUTS_HOOK)] || ![file readable $::env(JOINT_INPUTS_HOOK)] } {
    error "$session_label: JOINT_INPUTS is set, but JOINT_INPUTS_HOOK names no readable file"
  }
  source $::env(JOINT_INPUTS_HOOK)
  joint_inputs $::env(JOINT_INPUTS)
  puts "$session_label: joint inputs $::env(JOINT_INPUTS)"
}

# Parasitics: the top's nets, then each slice copy under its own path
read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == oam_slice" *]
if { [llength $slices] != 8 } {
  error "$session_label: [llength $slices] slice copies, not 8"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Constraints of the top, against the built trees
# The SDC's helper takes its clock reference over every register that it
# sees, the slices' too in a flat design, while the top's budgets count from
# the top's own registers. The SDC's port delays are skipped while it is
# read, and the ones that the top's sign-off run wrote are set below.
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}
set ::env(SDC_MODE) $session_mode
set ::clock_tree_built 1
source $session_sdc
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}

# The slice's constraints give the memory twice the margin, since it has a
# typical view alone. The top's don't see the memory, so the same derates
# are set here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_propagated_clock [all_clocks]

# Port delays as the top's own run set them, in ns with their reference pins
set port_sdc [open $::env(TOP_PORT_SDC)]
set port_lines [split [read $port_sdc] "\n"]
close $port_sdc
set scale ""
foreach line $port_lines {
  if { [regexp {^create_clock -name clk -period ([0-9.]+) } $line -> period] } {
    set scale [expr { [get_property [get_clocks clk] period] / $period }]
  }
}
if { $scale eq "" || abs($scale - 1000.0) > 1.0 } {
  error "$session_label: $::env(TOP_PORT_SDC) and the SDC disagree on the clk period"
}

# Outputs against a reference pin
# Sign-off's timer adds the reference pin's clock arrival on the data path's
# own side (late for setup, early for hold), where the router would time the
# pin as a capture clock. Each output delay is therefore set on the ideal
# clock, less the arrival that sign-off takes.
set reference_arrival {}
foreach line $port_lines {
  if { [regexp {^set_output_delay .*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin] } {
    dict set reference_arrival $pin {}
  }
}
foreach pin [dict keys $reference_arrival] {
  set clock_pin [get_pins $pin]
  dict set reference_arrival $pin [dict create max [get_property $clock_pin arrival_max_rise] \
                                                min [get_property $clock_pin arrival_min_rise]]
}

set replaced 0
foreach line $port_lines {
  if { ![regexp {^set_(input|output)_delay ([-0-9.]+) (.*)$} $line -> kind value rest] } {
    continue
  }
  set value [expr { $value * $scale }]
  if { $kind eq "output" && [regexp {^(.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $rest -> before pin after] } {
    if { [regexp -- {-clock_fall} $rest] || ![regexp -- { -(max|min) } " $rest " -> side] } {
      error "$session_label: no side or a falling edge in '$line'"
    }
    set arrival [dict get $reference_arrival $pin $side]
    if { ![string is double -strict $arrival] } {
      error "$session_label: no clock arrives at the reference pin $pin"
    }
    set value [expr { $value - $arrival }]
    set rest "$before$after"
  }
  eval "set_${kind}_delay $value $rest"
  incr replaced
}
if { $replaced == 0 } {
  error "$session_label: $::env(TOP_PORT_SDC) sets no port delay"
}
puts "Port delays as the top's own run set them: $replaced"

report_parasitic_annotation -report_unannotated
