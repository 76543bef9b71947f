# Snapshots of a database and the steps that the ECO stages share

# Master, place and orientation of every cell, and its status with status 1
proc cell_snapshot { block {status 0} } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { $status } {
      lappend entry [$inst getPlacementStatus]
    }
    dict set cells [$inst getName] $entry
  }
  return $cells
}

# Pins of every signal net
proc net_snapshot { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list "" [$bterm getName]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Steps that every ECO stage shares

# Stop on the first named variable that the environment lacks or leaves empty
proc require_env { label names } {
  foreach name $names {
    if { ![env_var_exists_and_non_empty $name] } {
      error "$label: $name is not set"
    }
  }
}

# Worst setup and hold slack of each corner
proc worst_slacks { label } {
  set worst [dict create]
  foreach corner $::env(CORNERS) {
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      if { [llength $paths] == 0 } {
        error "$label: no $side path at corner $corner"
      }
      dict set worst $corner $side [get_property [lindex $paths 0] slack]
    }
  }
  return $worst
}

# Legalize the new cells alone: every cell of the snapshot is locked meanwhile
proc place_new_cells { block cells_before } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Stop on a cell of the first snapshot that the second has moved, resized or
# lost, and return the cells that the second adds
proc released_cells_kept { label cells_before cells_after } {
  dict for {name entry} $cells_before {
    if { ![dict exists $cells_after $name] } {
      error "$label: released cell $name was removed"
    }
    set now [dict get $cells_after $name]
    if { [lindex $now 0] ne [lindex $entry 0] } {
      error "$label: released cell $name was resized from [lindex $entry 0] to [lindex $now 0]"
    }
    if { $now ne $entry } {
      error "$label: released cell $name was moved from [lrange $entry 1 end] to [lrange $now 1 end]"
    }
  }
  set added {}
  foreach name [dict keys $cells_after] {
    if { ![dict exists $cells_before $name] } {
      lappend added $name
    }
  }
  return $added
}

# Destroy the wires of every net whose pins changed since the snapshot, and
# return those nets
proc unroute_changed_nets { block nets_before } {
  set touched {}
  dict for {name pins} [net_snapshot $block] {
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      lappend touched $name
    }
  }
  return $touched
}

# Route the unrouted nets and stop on any marker or open net
# The router's report is empty on a clean route. Any other text that holds no
# marker is an unknown form, and stops the run too.
proc route_changed_nets { label report } {
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
  set handle [open $report]
  set drc_text [read $handle]
  close $handle
  set markers [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
  if { $markers > 0 || [string trim $drc_text] ne "" } {
    error "$label: the router left markers ($report)"
  }
  if { ![design_is_routed] } {
    error "$label: the design has unrouted nets"
  }
  return $markers
}
