# Flat timing of the top with every slice copy and its own parasitics
#
# Reads the final netlists and extracted parasitics that sign-off wrote for
# both levels, links the top with each slice as its netlist, and times it at
# one corner in the functional mode. Every input comes from the environment.

foreach name {FLAT_CORNER FLAT_LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF FLAT_SDC FLAT_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "flat timing: $name is not set"
  }
}
foreach file [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) {*}$::env(FLAT_LIBS)] {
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

report_parasitic_annotation -report_unannotated

# Port paths count from the mean arrival over every register, the slices'
# too, which is not the top's own reference, so register-to-register paths
# are reported apart as well.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if { [llength $ends] == 0 } {
    error "flat timing: no $side path [join $args]"
  }
  return [expr { [[lindex $ends 0] slack] * 1e9 }]
}
set registers [all_registers -clock_pins]
set figures [list \
  setup [worst max] hold [worst min] \
  register_setup [worst max -from $registers] register_hold [worst min -from $registers]]

set report [open $::env(FLAT_REPORT) w]
puts $report [format "corner %s" $::env(FLAT_CORNER)]
foreach {name value} $figures {
  puts $report [format "%s slack %.3f ns" [string map {_ " "} $name] $value]
}
close $report

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $::env(FLAT_REPORT)
report_checks -path_delay min -from $registers -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 3 >> $::env(FLAT_REPORT)
puts [format "flat timing %s: setup slack %.3f ns, hold slack %.3f ns; register to register: setup %.3f ns, hold %.3f ns" \
  $::env(FLAT_CORNER) {*}[dict values $figures]]
