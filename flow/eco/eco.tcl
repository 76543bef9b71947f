# Timing ECO on a routed level, from its final database to a new 6_1_fill

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco.tcl]

require_env ECO {ECO_SOURCE_DIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN TIMING_SDC CORNERS RCX_RULES}
set source_dir $::env(ECO_SOURCE_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set corners $::env(CORNERS)
set report_file $::env(REPORTS_DIR)/6_eco.rpt
file delete -force $report_file $::env(REPORTS_DIR)/6_eco_nets.txt $::env(RESULTS_DIR)/6_1_fill.odb \
  $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill-failed.odb

# Extraction read once for each corner
# The platform has one rules set, so each corner reads the same extraction,
# with read_spef -corner as sign-off times it.
proc extract_corners { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack and ends below a limit, at one corner and side
proc worst_slack { corner delay } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    error "ECO: no $delay path at corner $corner"
  }
  return $worst
}

proc ends_below { corner delay limit } {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    if { [get_property $path_end slack] < $limit } {
      dict set ends [get_full_name [$path_end pin]] 1
    }
  }
  return [dict size $ends]
}

proc timing_figures {} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    dict set figures $corner setup [worst_slack $corner max]
    dict set figures $corner hold [worst_slack $corner min]
    dict set figures $corner setup_ends [ends_below $corner max 0]
    dict set figures $corner hold_ends [ends_below $corner min 0]
    dict set figures $corner setup_margin_ends [ends_below $corner max $::env(ECO_SETUP_MARGIN)]
    dict set figures $corner hold_margin_ends [ends_below $corner min $::env(ECO_HOLD_MARGIN)]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

# Signal nets of the given cells and of every cell within 1 um of them,
# found through bins of 1 um
proc nets_near { block names } {
  set reach [$block getDbUnitsPerMicron]
  set bins [dict create]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    for {set i [expr { ([$box xMin] - $reach) / $reach }]} {$i <= ([$box xMax] + $reach) / $reach} {incr i} {
      for {set j [expr { ([$box yMin] - $reach) / $reach }]} {$j <= ([$box yMax] + $reach) / $reach} {incr j} {
        dict set bins $i,$j 1
      }
    }
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    for {set i [expr { [$box xMin] / $reach }]} {$i <= [$box xMax] / $reach && !$near} {incr i} {
      for {set j [expr { [$box yMin] / $reach }]} {$j <= [$box yMax] / $reach && !$near} {incr j} {
        set near [dict exists $bins $i,$j]
      }
    }
    if { !$near } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Count of each item, one line each
proc counts { items } {
  set tally [dict create]
  foreach item $items {
    dict incr tally $item
  }
  set lines {}
  foreach name [lsort [dict keys $tally]] {
    lappend lines [format "  %-44s %5d" $name [dict get $tally $name]]
  }
  if { [llength $lines] == 0 } {
    return "  none"
  }
  return [join $lines \n]
}

# Design and constraints as the flow left them
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_corners $::env(OBJECTS_DIR)/6_eco_before.spef

# Port budgets against the routed tree
# The SDC keeps its own variables at global level.
set ::clock_tree_built 1
uplevel #0 [list source $::env(TIMING_SDC)]
set_propagated_clock [all_clocks]

# What needs repair
set before [timing_figures]
set repairs {}
if { [dict get $before slew] + [dict get $before cap] + [dict get $before fanout] > 0 } {
  lappend repairs design
}
foreach corner $corners {
  if { [dict get $before $corner setup] < $setup_margin && "setup" ni $repairs } {
    lappend repairs setup
  }
  if { [dict get $before $corner hold] < $hold_margin && "hold" ni $repairs } {
    lappend repairs hold
  }
}
puts "ECO repairs needed: [expr { [llength $repairs] ? $repairs : {none} }]"

set added {}
set removed {}
set resized {}
set moved {}
set touched {}
set access_retries 0
set router_markers 0
set hold_args [expr { [info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {} }]

if { [llength $repairs] > 0 } {
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  remove_fillers
  set cells_before [cell_snapshot $block 1]
  set nets_before [net_snapshot $block]

  # Repair on the extracted wires
  global_route -start_incremental
  if { "design" in $repairs } {
    repair_design -verbose
  }
  if { "setup" in $repairs } {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  if { "hold" in $repairs } {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_args -verbose
  }

  # Cells that kept their master and place stay put
  # They are locked while the new and resized cells are legalized, and get
  # their own status back afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } {
      continue
    }
    lassign [dict get $cells_before $name] master x y orient status
    if { [[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]
         && $status eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Changes by cell
  set cells_after [cell_snapshot $block 1]
  set nets_after [net_snapshot $block]
  dict for {name entry} $cells_after {
    if { ![dict exists $cells_before $name] } {
      lappend added [lindex $entry 0]
      continue
    }
    set old [dict get $cells_before $name]
    if { [lindex $old 0] ne [lindex $entry 0] } {
      lappend resized "[lindex $old 0] to [lindex $entry 0]"
    } elseif { [lrange $old 1 3] ne [lrange $entry 1 3] } {
      lappend moved $name
    }
  }
  dict for {name entry} $cells_before {
    if { ![dict exists $cells_after $name] } {
      lappend removed [lindex $entry 0]
    }
  }

  # Nets whose pins changed or moved
  set changed_cells [dict create]
  dict for {name entry} $cells_after {
    if { ![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 3] ne [lrange $entry 0 3] } {
      dict set changed_cells $name 1
    }
  }
  dict for {name pins} $nets_after {
    set changed [expr { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins }]
    foreach pin $pins {
      if { [dict exists $changed_cells [lindex $pin 0]] } {
        set changed 1
      }
    }
    if { $changed } {
      lappend touched $name
    }
  }
}

if { [llength $added] + [llength $removed] + [llength $resized] + [llength $moved] + [llength $touched] == 0 } {
  # Nothing to place or route: the source database goes on as it is
  # A copy keeps the source's date, which make would take for an old result.
  foreach extension {odb sdc} {
    file copy -force $source_dir/6_final.$extension $::env(RESULTS_DIR)/6_1_fill.$extension
    file mtime $::env(RESULTS_DIR)/6_1_fill.$extension [clock seconds]
  }
  set after $before
  set changed 0
} else {
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Detailed route of the touched nets
  # The router can stop with DRT-1231 on a pin of an untouched net next to a
  # new cell. The wires of the cells at the pins that it names, and of their
  # neighbours within 1 um, are then destroyed as well and the route is run
  # again. Where it names no pin of the design, the wires around every
  # changed cell go.
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  while { [catch { detailed_route {*}$route_args } message] } {
    if { ![string match *DRT-1231* $message] || $access_retries >= 2 } {
      error $message
    }
    incr access_retries
    set centres {}
    foreach token [regexp -all -inline {[^\s']+/[^\s'.]+} $message] {
      foreach name [list $token [string map {[ \\[ ] \\]} $token]] {
        set iterm [$block findITerm $name]
        if { $iterm ne "NULL" } {
          lappend centres [[$iterm getInst] getName]
        }
      }
    }
    if { [llength $centres] == 0 } {
      puts "ECO: DRT-1231 names no pin that the design has, so the nets around every changed cell go"
      set centres [dict keys $changed_cells]
    }
    set neighbours [nets_near $block $centres]
    puts "ECO: DRT-1231, rerouting [llength $neighbours] more nets"
    global_route -start_incremental
    foreach name $neighbours {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set touched [lsort -unique [concat $touched $neighbours]]
  }

  # Markers left by the router
  # The report is empty on a clean route. Any other text that holds no
  # marker is an unknown form, and stops the run.
  set handle [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set drc_text [read $handle]
  close $handle
  set router_markers [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
  if { $router_markers == 0 && [string trim $drc_text] ne "" } {
    error "ECO: no markers read from a router report that is not empty"
  }
  if { $router_markers > 0 } {
    write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    error "ECO: the router left $router_markers markers ($::env(REPORTS_DIR)/6_eco_drc.rpt)"
  }
  if { ![design_is_routed] } {
    error "ECO: the design has unrouted nets"
  }

  # Fill and supplies
  filler_placement $::env(FILL_CELLS)
  check_placement
  if { $::env(USE_FILL) } {
    density_fill -rules $::env(FILL_CONFIG)
  }
  global_connect

  set handle [open $::env(REPORTS_DIR)/6_eco_nets.txt w]
  puts $handle [join [lsort $touched] \n]
  close $handle

  extract_corners $::env(OBJECTS_DIR)/6_eco_after.spef
  set after [timing_figures]
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  set changed 1
}

# Report
set report [open $report_file w]
puts $report "ECO of $::env(DESIGN_NAME) from $source_dir/6_final.odb"
puts $report "Margins: setup $setup_margin ps, hold $hold_margin ps"
if { [llength $repairs] == 0 } {
  puts $report "Result: nothing needs repair. 6_1_fill.odb is the source database unchanged, and no net was rerouted."
} elseif { !$changed } {
  puts $report "Result: repair ([join $repairs {, }]) ran and changed nothing. 6_1_fill.odb is the source\
    database unchanged, and no net was rerouted."
} else {
  puts $report "Result: repaired ([join $repairs {, }]). [llength $added] cells added, [llength $resized] resized,\
    [llength $removed] removed, [llength $moved] moved; [llength $touched] nets rerouted."
}

set columns {%-7s %-6s %9s %9s %9s %9s %12s %12s}
puts $report "\n[format $columns {} {} {worst} {worst} {ends} {ends} {ends below} {ends below}]"
puts $report [format $columns corner check {before} {after} {below 0} {below 0} {margin} {margin}]
puts $report [format $columns {} {} {ps} {ps} {before} {after} {before} {after}]
set violating 0
foreach corner $corners {
  foreach check {setup hold} {
    set row [list $corner $check]
    foreach key [list $check ${check}_ends ${check}_margin_ends] {
      lappend row [dict get $before $corner $key] [dict get $after $corner $key]
    }
    puts $report [format {%-7s %-6s %9.2f %9.2f %9d %9d %12d %12d} {*}$row]
    incr violating [dict get $after $corner ${check}_ends]
  }
}
if { $violating > 0 } {
  puts $report "\n$violating ends still violate after the ECO."
  puts "\[WARNING\] ECO: $violating ends still violate"
}
puts $report "\nSlew, capacitance and fanout violations: [dict get $before slew], [dict get $before cap],\
  [dict get $before fanout] before; [dict get $after slew], [dict get $after cap], [dict get $after fanout] after"

if { $changed } {
  puts $report "\nCells added\n[counts $added]"
  puts $report "\nCells resized\n[counts $resized]"
  puts $report "\nCells removed\n[counts $removed]"
  puts $report "\nNets rerouted: [llength $touched], after $access_retries DRT-1231 retries.\
    Router markers left: $router_markers. The nets are listed in 6_eco_nets.txt."
}
close $report
set handle [open $report_file]
puts [read $handle]
close $handle
