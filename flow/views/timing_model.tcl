# Liberty view of a level at one corner

if { ![info exists ::env(VIEW_MODEL)] || $::env(VIEW_MODEL) eq "" } {
  error "timing_model: VIEW_MODEL is not set"
}
set view_label timing_model
source [file join [file dirname [file normalize [info script]]] view_session.tcl]

write_timing_model $::env(VIEW_MODEL)
puts "timing_model: wrote $::env(VIEW_MODEL)"
