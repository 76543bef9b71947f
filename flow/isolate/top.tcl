# Release 1.2's top on the isolated slices

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco.tcl]

require_env {Top on isolated slices} {TOP_SOURCE_DIR ECO_HOLD_MARGIN TIMING_SDC CORNERS}
set source_dir $::env(TOP_SOURCE_DIR)
set margin $::env(ECO_HOLD_MARGIN)
set report_file $::env(REPORTS_DIR)/6_iso.rpt
file delete -force $report_file $::env(REPORTS_DIR)/6_iso_ends.txt $::env(RESULTS_DIR)/6_1_fill.odb \
  $::env(RESULTS_DIR)/6_1_fill.sdc

# Worst setup and hold of every slice input at each corner
proc slice_input_ends {} {
  set ends [dict create]
  set pins [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]
  foreach corner $::env(CORNERS) {
    foreach pin $pins {
      if { [sta::is_clock $pin] } {
        continue
      }
      foreach {side delay} {setup max hold min} {
        foreach path_end [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1] {
          dict set ends $corner [get_full_name $pin] $side [get_property $path_end slack]
        }
      }
    }
  }
  return $ends
}

# Release 1.2's final top, read from its DEF with the slice's abstract and
# views of release 1.3
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $source_dir/6_final.def
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Timing on sign-off's extraction
# The SDC keeps its own variables at global level.
source [file join [file dirname [info script]] .. patch extraction.tcl]
set ::clock_tree_built 1
uplevel #0 [list source $::env(TIMING_SDC)]
set_propagated_clock [all_clocks]
extract_corners $::env(OBJECTS_DIR)/6_iso.spef
set ends [slice_input_ends]
set worst [worst_slacks {Top on isolated slices}]

set checked 0
set under {}
set lines {}
dict for {corner table} $ends {
  dict for {pin sides} $table {
    incr checked
    set setup [expr { [dict exists $sides setup] ? [format %.2f [dict get $sides setup]] : "none" }]
    set hold [expr { [dict exists $sides hold] ? [format %.2f [dict get $sides hold]] : "none" }]
    lappend lines [join [list $corner $pin $setup $hold] \t]
    if { $hold ne "none" && $hold < $margin } {
      lappend under "$pin $hold ps ($corner)"
    }
  }
}
if { $checked == 0 } {
  error "Top on isolated slices: no slice input has a timing check"
}
set handle [open $::env(REPORTS_DIR)/6_iso_ends.txt w]
puts $handle [join [lsort $lines] \n]
close $handle

# No slice input lies under the hold margin, so the layout of release 1.2
# stands as it is. A repair would follow the port hold ECO's steps.
if { [llength $under] > 0 } {
  error "Top on isolated slices: [llength $under] slice inputs under the $margin ps hold margin, such as\
    [join [lrange $under 0 4] {, }]; a hold repair at the top is needed"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set report [open $report_file w]
puts $report "Top of $::env(DESIGN_NAME) from $source_dir/6_final.def on the slices' views of release 1.3"
puts $report "Slice input ends: $checked over [llength $::env(CORNERS)] corners, none under the $margin ps hold margin\
  (each in 6_iso_ends.txt). Cells and nets unchanged."
puts $report "\n[format {%-7s %-6s %10s} corner side {worst ps}]"
foreach corner $::env(CORNERS) {
  foreach side {setup hold} {
    puts $report [format {%-7s %-6s %10.2f} $corner $side [dict get $worst $corner $side]]
  }
}
close $report
set handle [open $report_file]
puts [read $handle]
close $handle
