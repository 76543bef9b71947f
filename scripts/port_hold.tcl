# Hold of the top's inputs with an ideal driver, at one corner and mode

foreach name {HOLD_CORNER HOLD_MODE HOLD_LIBS HOLD_NETLIST HOLD_SPEF HOLD_SDC HOLD_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "port hold: $name is not set"
  }
}
foreach file [concat $::env(HOLD_LIBS) $::env(HOLD_NETLIST) $::env(HOLD_SPEF) $::env(HOLD_SDC)] {
  if { ![file readable $file] } {
    error "port hold: $file is missing"
  }
}

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HOLD_NETLIST)
link_design nightjar_oam
read_spef $::env(HOLD_SPEF)

set ::env(SDC_MODE) $::env(HOLD_MODE)
set ::env(IDEAL_INPUT_DRIVER) 1
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Every data input with a hold check
set report [open $::env(HOLD_REPORT) w]
set checked 0
set short {}
set worst ""
foreach port [all_inputs -no_clocks] {
  set slack [get_property $port slack_min]
  if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
    continue
  }
  incr checked
  puts $report [format "%s\t%.2f" [get_full_name $port] $slack]
  if { $worst eq "" || $slack < [lindex $worst 1] } {
    set worst [list [get_full_name $port] $slack]
  }
  if { $slack < 0 } {
    lappend short [format "%s %.2f ps" [get_full_name $port] $slack]
  }
}
close $report
if { $checked == 0 } {
  error "port hold: no input has a hold check"
}
set label "$::env(HOLD_CORNER) $::env(HOLD_MODE)"
if { [llength $short] } {
  error "port hold $label: FAIL, [llength $short] of $checked inputs miss hold with an ideal driver: [join [lrange $short 0 4] {, }]"
}
puts [format "port hold %s: PASS, %d inputs, least %.2f ps at %s" $label $checked [lindex $worst 1] [lindex $worst 0]]
