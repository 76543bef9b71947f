# Hold at the top's inputs with an ideal driver, on a routed top

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco.tcl]

require_env {Port hold ECO} {HOLD_SOURCE_DIR ECO_HOLD_MARGIN TIMING_SDC CORNERS}
set source_dir $::env(HOLD_SOURCE_DIR)
set margin $::env(ECO_HOLD_MARGIN)
set report_file $::env(REPORTS_DIR)/6_hold.rpt
file delete -force $report_file $::env(REPORTS_DIR)/6_hold_nets.txt $::env(REPORTS_DIR)/6_hold_cells.txt \
  $::env(REPORTS_DIR)/6_hold_ports.txt $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc

# Hold slack of every data input at each corner, and the worst of each side
proc input_hold {} {
  set slacks [dict create]
  foreach corner $::env(CORNERS) {
    foreach port [all_inputs -no_clocks] {
      set worst ""
      foreach path_end [find_timing_paths -from $port -path_delay min -corner $corner -group_path_count 1] {
        set worst [get_property $path_end slack]
      }
      if { $worst ne "" } {
        dict set slacks $corner [get_full_name $port] $worst
      }
    }
  }
  return $slacks
}

proc ports_under { slacks limit } {
  set ports {}
  dict for {corner table} $slacks {
    dict for {port slack} $table {
      if { $slack < $limit } {
        lappend ports $port
      }
    }
  }
  return [lsort -unique $ports]
}

# Design as release 1.1 left it
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Constraints of release 1.2 on sign-off's extraction
# The SDC keeps its own variables at global level.
source [file join [file dirname [info script]] .. patch extraction.tcl]
set ::clock_tree_built 1
uplevel #0 [list source $::env(TIMING_SDC)]
set_propagated_clock [all_clocks]
extract_corners $::env(OBJECTS_DIR)/6_hold_before.spef
set slacks_before [input_hold]
set worst_before [worst_slacks {Port hold ECO}]
set targets [ports_under $slacks_before $margin]
puts "Port hold ECO: [llength $targets] inputs under $margin ps of hold"

# Delay cells on the input nets alone
# Every cell and every other net is held, so repair can only add buffers
# between an input and its loads.
remove_fillers
set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]
set input_nets {}
foreach name $targets {
  lappend input_nets [get_full_name [get_nets -of_objects [get_ports $name]]]
}
set held_nets {}
foreach net [get_nets *] {
  if { [get_full_name $net] ni $input_nets } {
    lappend held_nets $net
  }
}
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch $held_nets
set options [expr { [info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {} }]
if { [llength $targets] > 0 } {
  repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves -verbose {*}$options
}
unset_dont_touch $held_nets
unset_dont_touch [get_cells *]

# Only the new cells are placed
place_new_cells $block $cells_before

set cells_after [cell_snapshot $block]
set added [released_cells_kept {Port hold ECO} $cells_before $cells_after]
set cell_lines {}
foreach name $added {
  set entry [dict get $cells_after $name]
  lappend cell_lines "added $name [lindex $entry 0] at [lrange $entry 1 2]"
}

# Route the nets whose pins changed
set touched [unroute_changed_nets $block $nets_before]
set router_markers [route_changed_nets {Port hold ECO} $::env(REPORTS_DIR)/6_hold_drc.rpt]

extract_corners $::env(OBJECTS_DIR)/6_hold_after.spef
set slacks_after [input_hold]
set worst_after [worst_slacks {Port hold ECO}]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
if { $::env(USE_FILL) } {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Report
set handle [open $::env(REPORTS_DIR)/6_hold_nets.txt w]
puts $handle [join [lsort $touched] \n]
close $handle
set handle [open $::env(REPORTS_DIR)/6_hold_cells.txt w]
puts $handle [join [lsort $cell_lines] \n]
close $handle
set handle [open $::env(REPORTS_DIR)/6_hold_ports.txt w]
foreach corner $::env(CORNERS) {
  dict for {port slack} [dict get $slacks_before $corner] {
    set after [expr { [dict exists $slacks_after $corner $port] ? [dict get $slacks_after $corner $port] : "none" }]
    puts $handle [join [list $corner $port [format %.2f $slack] [format %.2f $after]] \t]
  }
}
close $handle

set under_after [ports_under $slacks_after $margin]
set negative_after [ports_under $slacks_after 0]
set report [open $report_file w]
puts $report "Port hold ECO of $::env(DESIGN_NAME) from $source_dir/6_final.odb"
puts $report "Inputs under the $margin ps margin: [llength $targets] before, [llength $under_after] after,\
  [llength $negative_after] negative after (each in 6_hold_ports.txt)"
puts $report "Cells: [llength $added] added, none removed, resized or moved (6_hold_cells.txt)"
puts $report "Nets with other pins: [llength $touched] (6_hold_nets.txt). Router markers left: $router_markers."
puts $report "\n[format {%-7s %-6s %10s %10s} corner side {worst ps} {worst ps}]"
puts $report [format {%-7s %-6s %10s %10s} {} {} before after]
foreach corner $::env(CORNERS) {
  foreach side {setup hold} {
    puts $report [format {%-7s %-6s %10.2f %10.2f} $corner $side [dict get $worst_before $corner $side] \
      [dict get $worst_after $corner $side]]
  }
}
close $report
set handle [open $report_file]
puts [read $handle]
close $handle
if { [llength $negative_after] > 0 } {
  error "Port hold ECO: [llength $negative_after] inputs still miss hold, such as [lindex $negative_after 0]"
}
