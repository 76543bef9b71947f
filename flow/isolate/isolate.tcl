# A buffer next to the pin of each chosen input, on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco.tcl]

require_env {Isolation ECO} {ISO_SOURCE_DIR ISO_PORTS ISO_BUFFER TIMING_SDC CORNERS}
set source_dir $::env(ISO_SOURCE_DIR)
set buffer_cell $::env(ISO_BUFFER)
set report_file $::env(REPORTS_DIR)/6_iso.rpt
file delete -force $report_file $::env(REPORTS_DIR)/6_iso_nets.txt $::env(REPORTS_DIR)/6_iso_cells.txt \
  $::env(REPORTS_DIR)/6_iso_ports.tsv $::env(REPORTS_DIR)/6_iso_drc.rpt $::env(RESULTS_DIR)/6_1_fill.odb \
  $::env(RESULTS_DIR)/6_1_fill.sdc

# Worst slack from each data input, against the SDC's input budget
proc input_slacks {} {
  set slacks [dict create]
  foreach corner $::env(CORNERS) {
    foreach port [all_inputs -no_clocks] {
      foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -from $port -path_delay $delay -corner $corner -group_path_count 1]
        if { [llength $paths] > 0 } {
          dict set slacks $corner [get_full_name $port] $side [get_property [lindex $paths 0] slack]
        }
      }
    }
  }
  return $slacks
}

proc port_group { name } {
  regsub {\[\d+\]$} $name {} group
  return $group
}

# Design as released
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Port budgets
# The SDC keeps its own variables at global level.
set ::clock_tree_built 1
uplevel #0 [list source $::env(TIMING_SDC)]
set_propagated_clock [all_clocks]

# Inputs to isolate
# An input whose net has no load is left alone.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set targets {}
set unread {}
foreach pattern $::env(ISO_PORTS) {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || $name in $clock_ports } {
      error "Isolation ECO: $name is not a data input of $::env(DESIGN_NAME)"
    }
    if { [llength [[$bterm getNet] getITerms]] == 0 } {
      lappend unread $name
    } else {
      lappend targets $name
    }
  }
}
set targets [lsort -unique -dictionary $targets]
puts "Isolation ECO: [llength $targets] inputs to buffer, [llength $unread] unread left alone"

# Timing before, on sign-off's extraction
source [file join [file dirname [info script]] .. patch extraction.tcl]
extract_corners $::env(OBJECTS_DIR)/6_iso_before.spef
set worst_before [worst_slacks {Isolation ECO}]
set inputs_before [input_slacks]

# One buffer at each pin
# The buffer goes to the core's edge straight in from the pin, and only the
# new cells are then legalized.
remove_fillers
set cells_before [cell_snapshot $block 1]
set nets_before [net_snapshot $block]
set core [$block getCoreArea]
set inset [expr { 0.5 * $units }]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach name $targets {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) }]
  set label [string map {[ _ ] {}} $name]
  insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $buffer_cell \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name iso_${label}_ -net_name iso_${label}_
}

place_new_cells $block $cells_before

# A fault of make isolate-slice-cases, which only those cases set
source_env_var_if_exists ISO_CASE_HOOK

# Released cells unchanged
set cells_after [cell_snapshot $block 1]
set added [released_cells_kept {Isolation ECO} $cells_before $cells_after]
set cell_lines {}
foreach name $added {
  lassign [dict get $cells_after $name] master x y
  lappend cell_lines [format "%s\t%s\t%.3f\t%.3f" $name $master [expr { double($x) / $units }] [expr { double($y) / $units }]]
}
if { [llength $added] != [llength $targets] } {
  error "Isolation ECO: [llength $added] cells added for [llength $targets] inputs"
}

# Route the nets whose pins changed
set touched [unroute_changed_nets $block $nets_before]
set router_markers [route_changed_nets {Isolation ECO} $::env(REPORTS_DIR)/6_iso_drc.rpt]

extract_corners $::env(OBJECTS_DIR)/6_iso_after.spef
set worst_after [worst_slacks {Isolation ECO}]
set inputs_after [input_slacks]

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
set handle [open $::env(REPORTS_DIR)/6_iso_nets.txt w]
puts $handle [join [lsort -dictionary $touched] \n]
close $handle
set handle [open $::env(REPORTS_DIR)/6_iso_cells.txt w]
puts $handle [join [lsort -dictionary $cell_lines] \n]
close $handle

set xs {}
set ys {}
foreach line $cell_lines {
  lappend xs [lindex [split $line \t] 2]
  lappend ys [lindex [split $line \t] 3]
}

# Input slack by port group, worst over the group's ports
set groups [dict create]
foreach corner $::env(CORNERS) {
  foreach {when slacks} [list before $inputs_before after $inputs_after] {
    dict for {port sides} [dict get $slacks $corner] {
      set group [port_group $port]
      dict for {side slack} $sides {
        set key [list $group $corner $side $when]
        if { ![dict exists $groups $key] || $slack < [dict get $groups $key] } {
          dict set groups $key $slack
        }
      }
    }
  }
}
set handle [open $::env(REPORTS_DIR)/6_iso_ports.tsv w]
puts $handle "group\tbuffered\tcorner\tside\tbefore_ps\tafter_ps"
set negative {}
foreach group [lsort -unique [lmap key [dict keys $groups] { lindex $key 0 }]] {
  set buffered [llength [lsearch -all -exact [lmap name $targets { port_group $name }] $group]]
  foreach corner $::env(CORNERS) {
    foreach side {setup hold} {
      set figures {}
      foreach when {before after} {
        set key [list $group $corner $side $when]
        lappend figures [expr { [dict exists $groups $key] ? [format %.2f [dict get $groups $key]] : "none" }]
      }
      puts $handle [join [list $group $buffered $corner $side {*}$figures] \t]
      if { [string is double -strict [lindex $figures 1]] && [lindex $figures 1] < 0 } {
        lappend negative "$group $corner $side"
      }
    }
  }
}
close $handle

set report [open $report_file w]
puts $report "Isolation ECO of $::env(DESIGN_NAME) from $source_dir/6_final.odb"
puts $report "Inputs buffered: [llength $targets] with $buffer_cell; unread inputs left alone: [llength $unread]"
puts $report "Cells: [llength $added] added, none removed, resized or moved (6_iso_cells.txt)"
if { [llength $added] > 0 } {
  puts $report [format "Added cells lie at x %.3f to %.3f um, y %.3f to %.3f um" \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
puts $report "Nets with other pins: [llength $touched] (6_iso_nets.txt). Router markers left: $router_markers."
puts $report "\n[format {%-7s %-6s %10s %10s} corner side {worst ps} {worst ps}]"
puts $report [format {%-7s %-6s %10s %10s} {} {} before after]
foreach corner $::env(CORNERS) {
  foreach side {setup hold} {
    puts $report [format {%-7s %-6s %10.2f %10.2f} $corner $side [dict get $worst_before $corner $side] \
      [dict get $worst_after $corner $side]]
  }
}
puts $report "\nInput slack by port group against the SDC's budgets, worst port (6_iso_ports.tsv)"
set handle [open $::env(REPORTS_DIR)/6_iso_ports.tsv]
gets $handle
puts $report [format {%-16s %8s %-7s %-6s %10s %10s} group buffered corner side {before ps} {after ps}]
while { [gets $handle line] >= 0 } {
  puts $report [format {%-16s %8s %-7s %-6s %10s %10s} {*}[split $line \t]]
}
close $handle
close $report
set handle [open $report_file]
puts [read $handle]
close $handle
if { [llength $negative] > 0 } {
  error "Isolation ECO: input slack is negative after the ECO at [join $negative {, }]"
}
