# Flat timing of the top with every slice copy and its own parasitics
#
# Reads the final netlists and extracted parasitics that sign-off wrote for
# both levels, links the top with each slice as its netlist, and times it at
# one corner in the functional mode. Every input comes from the environment.

foreach name {FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "flat timing: $name is not set"
  }
}
set session_label "flat timing"
set session_libs $::env(FLAT_LIBS)
set session_sdc $::env(FLAT_SDC)
set session_mode func
source [file join [file dirname [file normalize [info script]]] flat_session.tcl]

# Register-to-register paths are reported apart, since they are the ones
# that cross the hierarchy.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if { [llength $ends] == 0 } {
    error "flat timing: no $side path [join $args]"
  }
  return [expr { [[lindex $ends 0] slack] * 1e9 }]
}
set registers [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]
set figures [list \
  setup [worst max] hold [worst min] \
  register_setup [worst max -from $registers -to $register_inputs] \
  register_hold [worst min -from $registers -to $register_inputs]]

set report [open $::env(FLAT_REPORT) w]
puts $report [format "corner %s" $::env(FLAT_CORNER)]
foreach {name value} $figures {
  puts $report [format "%s slack %.3f ns" [string map {_ " "} $name] $value]
}
close $report

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $::env(FLAT_REPORT)
report_checks -path_delay min -from $registers -to $register_inputs -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 3 >> $::env(FLAT_REPORT)
puts [format "flat timing %s: setup slack %.3f ns, hold slack %.3f ns; register to register: setup %.3f ns, hold %.3f ns" \
  $::env(FLAT_CORNER) {*}[dict values $figures]]

# Every figure must reach the least slack, 0 unless FLAT_MIN_SLACK (ns) says
set least [expr { [info exists ::env(FLAT_MIN_SLACK)] ? $::env(FLAT_MIN_SLACK) : 0.0 }]
set short {}
foreach {name value} $figures {
  if { $value < $least } {
    lappend short [format "%s %.3f ns" [string map {_ " "} $name] $value]
  }
}
if { [llength $short] > 0 } {
  error "flat timing $::env(FLAT_CORNER): FAIL, under $least ns: [join $short {, }]"
}

