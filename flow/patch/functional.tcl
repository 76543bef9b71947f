# Functional ECO on a routed level: the new netlist into its final database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco.tcl]

require_env {Functional ECO} {PATCH_SOURCE_DIR PATCH_NETLIST NETLIST_UPDATE_TCL ECO_SETUP_MARGIN ECO_HOLD_MARGIN TIMING_SDC CORNERS}
set source_dir $::env(PATCH_SOURCE_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set report_file $::env(REPORTS_DIR)/6_patch.rpt
file delete -force $report_file $::env(REPORTS_DIR)/6_patch_nets.txt $::env(REPORTS_DIR)/6_patch_cells.txt \
  $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc

# Worst slack of each corner and side, and the ends under a limit
proc timing_summary { setup_limit hold_limit } {
  set summary [dict create]
  foreach corner $::env(CORNERS) {
    foreach {side delay limit} [list setup max $setup_limit hold min $hold_limit] {
      set worst ""
      set ends [dict create]
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        dict set ends [get_full_name [$path_end pin]] 1
      }
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      if { $worst eq "" } {
        error "Functional ECO: no $side path at corner $corner"
      }
      dict set summary $corner $side [list $worst [dict size $ends]]
    }
  }
  return $summary
}

# Design and constraints as release 1.0 left them
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

remove_fillers
set cells_before [cell_snapshot $block 1]
set nets_before [net_snapshot $block]

# Every cell of the release is locked while the new netlist comes in, so
# that only new cells are placed.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
source $::env(NETLIST_UPDATE_TCL)
take_netlist $::env(DESIGN_NAME) $::env(PATCH_NETLIST)
foreach name $locked {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Changes by cell
set cells_after [cell_snapshot $block 1]
set nets_after [net_snapshot $block]
set added {}
set removed {}
set resized {}
set moved {}
set cell_lines {}
dict for {name entry} $cells_after {
  if { ![dict exists $cells_before $name] } {
    lappend added [lindex $entry 0]
    lappend cell_lines "added $name [lindex $entry 0] at [lrange $entry 1 2]"
    continue
  }
  set old [dict get $cells_before $name]
  if { [lindex $old 0] ne [lindex $entry 0] } {
    lappend resized "[lindex $old 0] to [lindex $entry 0]"
    lappend cell_lines "resized $name [lindex $old 0] to [lindex $entry 0]"
  } elseif { [lrange $old 1 3] ne [lrange $entry 1 3] } {
    lappend moved $name
    lappend cell_lines "moved $name from [lrange $old 1 2] to [lrange $entry 1 2]"
  }
}
dict for {name entry} $cells_before {
  if { ![dict exists $cells_after $name] } {
    lappend removed [lindex $entry 0]
    lappend cell_lines "removed $name [lindex $entry 0]"
  }
}
set touched {}
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    lappend touched $name
  }
}
if { [llength $moved] > 0 } {
  error "Functional ECO: [llength $moved] cells of the release moved, such as [lindex $moved 0]"
}

# Detailed route of the nets that the update left without wires
detailed_route -output_drc $::env(REPORTS_DIR)/6_patch_drc.rpt -verbose 1

# Markers left by the router
# The report is empty on a clean route. Any other text that holds no marker
# is an unknown form, and stops the run.
set handle [open $::env(REPORTS_DIR)/6_patch_drc.rpt]
set drc_text [read $handle]
close $handle
set router_markers [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
if { $router_markers == 0 && [string trim $drc_text] ne "" } {
  error "Functional ECO: no markers read from a router report that is not empty"
}
if { $router_markers > 0 } {
  error "Functional ECO: the router left $router_markers markers ($::env(REPORTS_DIR)/6_patch_drc.rpt)"
}
if { ![design_is_routed] } {
  error "Functional ECO: the design has unrouted nets"
}

# Timing on the wires as sign-off extracts them
# The SDC keeps its own variables at global level.
source [file join [file dirname [info script]] extraction.tcl]
set ::clock_tree_built 1
uplevel #0 [list source $::env(TIMING_SDC)]
set_propagated_clock [all_clocks]
extract_corners $::env(OBJECTS_DIR)/6_patch_routed.spef
set before [timing_summary $setup_margin $hold_margin]
set repairs {}
foreach corner $::env(CORNERS) {
  foreach side {setup hold} {
    if { [lindex [dict get $before $corner $side] 1] > 0 && $side ni $repairs } {
      lappend repairs $side
    }
  }
}
set slew_faults [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
puts "Functional ECO: repairs needed: [expr { [llength $repairs] ? $repairs : {none} }]"

# Repair with every cell in place kept and locked
# Only the buffers that repair adds are placed, and the nets whose pins
# change are routed again.
set repaired {}
if { [llength $repairs] > 0 } {
  set cells_routed [cell_snapshot $block]
  set nets_routed [net_snapshot $block]
  global_route -start_incremental
  set kept [get_cells *]
  set_dont_touch $kept
  foreach side $repairs {
    set margin [expr { $side eq "setup" ? $setup_margin : $hold_margin }]
    set options [expr { $side eq "hold" && [info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {} }]
    repair_timing -$side -${side}_margin $margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves -verbose {*}$options
  }
  unset_dont_touch $kept
  place_new_cells $block $cells_routed
  set cells_repaired [cell_snapshot $block]
  foreach name [released_cells_kept {Functional ECO} $cells_routed $cells_repaired] {
    set entry [dict get $cells_repaired $name]
    lappend repaired [lindex $entry 0]
    lappend cell_lines "added by repair $name [lindex $entry 0] at [lrange $entry 1 2]"
  }
  lappend touched {*}[unroute_changed_nets $block $nets_routed]
  set router_markers [route_changed_nets {Functional ECO, after repair} $::env(REPORTS_DIR)/6_patch_drc.rpt]
  extract_corners $::env(OBJECTS_DIR)/6_patch_repaired.spef
}
set after [timing_summary $setup_margin $hold_margin]
set touched [lsort -unique $touched]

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
set handle [open $::env(REPORTS_DIR)/6_patch_nets.txt w]
puts $handle [join [lsort $touched] \n]
close $handle
set handle [open $::env(REPORTS_DIR)/6_patch_cells.txt w]
puts $handle [join [lsort $cell_lines] \n]
close $handle
set report [open $report_file w]
puts $report "Functional ECO of $::env(DESIGN_NAME) from $source_dir/6_final.odb with $::env(PATCH_NETLIST)"
puts $report "Cells: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved\
  (each in 6_patch_cells.txt)"
puts $report "Nets with other pins: [llength $touched] (6_patch_nets.txt). Router markers left: $router_markers."
puts $report "Repair ([expr { [llength $repairs] ? [join $repairs {, }] : {none needed} }]): [llength $repaired] buffers added.\
  Margins: setup $setup_margin ps, hold $hold_margin ps. Slew and capacitance faults before repair: $slew_faults."
puts $report "\n[format {%-7s %-6s %10s %10s %12s %12s} corner side {worst ps} {worst ps} {ends under} {ends under}]"
puts $report [format {%-7s %-6s %10s %10s %12s %12s} {} {} {routed} {final} {margin} {margin, final}]
foreach corner $::env(CORNERS) {
  foreach side {setup hold} {
    lassign [dict get $before $corner $side] worst_before ends_before
    lassign [dict get $after $corner $side] worst_after ends_after
    puts $report [format {%-7s %-6s %10.2f %10.2f %12d %12d} $corner $side $worst_before $worst_after $ends_before $ends_after]
  }
}
close $report
set handle [open $report_file]
puts [read $handle]
close $handle
