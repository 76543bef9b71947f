# Flat timing of the top's ends at the slice boundary, at one corner and mode

foreach name {TABLE_CORNER TABLE_MODE TABLE_LIBS TABLE_SDC TABLE_FLAT JOINT_INPUTS_HOOK} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "boundary table: $name is not set"
  }
}
if { ![file readable $::env(JOINT_INPUTS_HOOK)] } {
  error "boundary table: $::env(JOINT_INPUTS_HOOK) is missing"
}
set label "$::env(TABLE_CORNER) $::env(TABLE_MODE)"

set session_label "boundary table"
set session_libs $::env(TABLE_LIBS)
set session_sdc $::env(TABLE_SDC)
set session_mode $::env(TABLE_MODE)
set scripts [file dirname [file normalize [info script]]]
source [file join $scripts flat_session.tcl]

# Sign-off's timer takes a gate's inputs one by one, so unless JOINT_INPUTS
# has set one model for every end, the compared figures are timed with the
# router's joint-input model off.
if { !$joint_inputs_set } {
  source $::env(JOINT_INPUTS_HOOK)
  joint_inputs 0
}

set table [open $::env(TABLE_FLAT) w]
puts $table "direction\tcheck\tend\tslack_ns\tstart\tendpoint"
source [file join $scripts flat_ends.tcl]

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
