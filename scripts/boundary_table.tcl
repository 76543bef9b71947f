# Flat timing of the top's ends at the slice boundary, at one corner and mode

foreach name {BOUNDARY_CORNER BOUNDARY_MODE BOUNDARY_LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF BOUNDARY_SDC
              TOP_PORT_SDC BOUNDARY_FLAT JOINT_INPUTS_HOOK} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "boundary table: $name is not set"
  }
}
foreach file [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(BOUNDARY_SDC) \
                $::env(TOP_PORT_SDC) $::env(JOINT_INPUTS_HOOK) {*}$::env(BOUNDARY_LIBS)] {
  if { ![file readable $file] } {
    error "boundary table: $file is missing"
  }
}
set label "$::env(BOUNDARY_CORNER) $::env(BOUNDARY_MODE)"

# Design, with every slice copy as its netlist
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nightjar_oam

read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == oam_slice" *]
if { [llength $slices] != 8 } {
  error "boundary table: [llength $slices] slice copies, not 8"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Constraints as flat timing sets them, with the top's own port delays
# The SDC's helper would take its clock reference over the slices' registers
# too. Its port delays are skipped while it is read, and the ones that the
# top's sign-off run wrote (in ns, with their reference pins) are set as they
# stand, so that no delay of the SDC's own stays beside them.
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}
set ::env(SDC_MODE) $::env(BOUNDARY_MODE)
set ::clock_tree_built 1
source $::env(BOUNDARY_SDC)
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}
# The memory keeps the doubled margin that the slice's constraints give its
# typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_propagated_clock [all_clocks]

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
  error "boundary table: $::env(TOP_PORT_SDC) and the SDC disagree on the clk period"
}
set replaced 0
foreach line $port_lines {
  if { [regexp {^set_(input|output)_delay ([-0-9.]+) (.*)$} $line -> kind value rest] } {
    eval "set_${kind}_delay [expr { $value * $scale }] $rest"
    incr replaced
  }
}
if { $replaced == 0 } {
  error "boundary table: $::env(TOP_PORT_SDC) sets no port delay"
}
puts "Port delays as the top's own run set them: $replaced"
report_parasitic_annotation -report_unannotated

# Sign-off's timer takes a gate's inputs one by one, so the compared figures
# are timed with the router's joint-input model off.
source $::env(JOINT_INPUTS_HOOK)
joint_inputs 0

set table [open $::env(BOUNDARY_FLAT) w]
puts $table "direction\tcheck\tend\tslack_ns\tstart\tendpoint"
proc row {direction check end path_end} {
  puts $::table [join [list $direction $check $end [format %.6f [expr { [$path_end slack] * 1e9 }]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] "\t"]
}

# Ends out of the slices: the worst path of every top endpoint
proc top_ends {side check} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path_end endpoint]]
    if { [string match u_slice*/* $end] } {
      continue
    }
    row out $check $end $path_end
    incr count
  }
  return $count
}

# Ends into the slices: the worst path through every slice input
set slice_inputs {}
foreach slice $slices {
  lappend slice_inputs {*}[get_pins -of_objects $slice -filter "direction == input"]
}
proc slice_ends {side check} {
  set count 0
  foreach pin $::slice_inputs {
    foreach path_end [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -sort_by_slack] {
      row into $check [get_full_name $pin] $path_end
      incr count
    }
  }
  return $count
}

set counts {}
foreach {side check} {max setup min hold} {
  lappend counts "$check out [top_ends $side $check], into [slice_ends $side $check]"
}

# Again with the router's default. The slice's views are written with it,
# so the ends into the slices are compared on these figures; the hold of the
# ends out of them is reported apart.
joint_inputs 1
lappend counts "setup_joint into [slice_ends max setup_joint]"
lappend counts "hold_joint out [top_ends min hold_joint], into [slice_ends min hold_joint]"
close $table

puts "boundary table $label: [llength $slice_inputs] slice inputs, paths [join $counts {; }]"
