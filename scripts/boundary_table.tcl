# Flat timing of the top's ends at the slice boundary, at one corner and mode

foreach name {BOUNDARY_CORNER BOUNDARY_MODE BOUNDARY_LIBS BOUNDARY_SDC BOUNDARY_FLAT JOINT_INPUTS_HOOK} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "boundary table: $name is not set"
  }
}
if { ![file readable $::env(JOINT_INPUTS_HOOK)] } {
  error "boundary table: $::env(JOINT_INPUTS_HOOK) is missing"
}
set label "$::env(BOUNDARY_CORNER) $::env(BOUNDARY_MODE)"

set session_label "boundary table"
set session_libs $::env(BOUNDARY_LIBS)
set session_sdc $::env(BOUNDARY_SDC)
set session_mode $::env(BOUNDARY_MODE)
source [file join [file dirname [file normalize [info script]]] flat_session.tcl]

# Sign-off's timer takes a gate's inputs one by one, so unless JOINT_INPUTS
# has set one model for every end, the compared figures are timed with the
# router's joint-input model off.
if { !$joint_inputs_set } {
  source $::env(JOINT_INPUTS_HOOK)
  joint_inputs 0
}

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

# Again with the router's default. The slice's views of release 1.2 are
# written with it, so the ends into the slices are compared on these
# figures; the hold of the ends out of them is reported apart.
if { !$joint_inputs_set } {
  joint_inputs 1
  lappend counts "setup_joint into [slice_ends max setup_joint]"
  lappend counts "hold_joint out [top_ends min hold_joint], into [slice_ends min hold_joint]"
}
close $table

set model [expr { $joint_inputs_set ? " with joint inputs $::env(JOINT_INPUTS) throughout" : "" }]
puts "boundary table $label$model: [llength $slice_inputs] slice inputs, paths [join $counts {; }]"
