# Flat timing of the top with every slice copy and its own parasitics
#
# Reads the final netlists and extracted parasitics that sign-off wrote for
# both levels, links the top with each slice as its netlist, and times it at
# one corner in the functional mode. Every input comes from the environment.

foreach name {FLAT_CORNER FLAT_LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF FLAT_SDC TOP_PORT_SDC FLAT_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "flat timing: $name is not set"
  }
}
foreach file [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(TOP_PORT_SDC) \
                {*}$::env(FLAT_LIBS)] {
  if { ![file exists $file] } {
    error "flat timing: $file is missing"
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nightjar_oam

# Parasitics: the top's nets, then each slice copy under its own path
read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == oam_slice" *]
if { [llength $slices] != 8 } {
  error "flat timing: [llength $slices] slice copies, not 8"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Constraints of the top in the functional mode, against the built trees
set ::env(SDC_MODE) func
set ::clock_tree_built 1
source $::env(FLAT_SDC)
# The slice's constraints give the memory twice the margin, since it has a
# typical view alone. The top's don't see the memory, so the same derates
# are set here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_propagated_clock [all_clocks]

# Port budgets as the top's own run set them
# The SDC's helper takes the mean clock arrival over every register that it
# sees, the slices' too in a flat design, while the top's budgets count from
# the top's own registers. The top's sign-off run wrote its port delays with
# their reference pins, in ns, and they replace the ones set above.
set port_sdc [open $::env(TOP_PORT_SDC)]
set port_lines [split [read $port_sdc] "\n"]
close $port_sdc
set scale ""
foreach line $port_lines {
  if { [regexp {^create_clock -name clk -period ([0-9.]+) } $line -> period] } {
    set scale [expr { 1111.0 / $period }]
  }
}
if { $scale eq "" || abs($scale - 1000.0) > 1.0 } {
  error "flat timing: $::env(TOP_PORT_SDC) gives no clk period of 1.111 ns"
}
set replaced 0
foreach line $port_lines {
  if { [regexp {^set_(input|output)_delay ([-0-9.]+) (.*)$} $line -> kind value rest] } {
    eval "set_${kind}_delay [expr { $value * $scale }] [string map {{-add_delay } {}} $rest]"
    incr replaced
  }
}
if { $replaced == 0 } {
  error "flat timing: $::env(TOP_PORT_SDC) sets no port delay"
}
puts "Port delays as the top's own run set them: $replaced"

report_parasitic_annotation -report_unannotated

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

