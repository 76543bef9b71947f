# Placement region of the west column
#
# Left alone, the placer fills the south strip with the column's register
# blocks and leaves the column nearly empty, which overflows the strip's
# horizontal layers.

set block [ord::get_db_block]
set core [$block getCoreArea]

# Registers of the column's modules. Every other named cell is labelled by
# its module or pipe stage, and the slices by their own names, so that the
# logic between two of them stays free.
set column_patterns {u_axi_slave.* u_axi_reset.* u_host_regs.* u_host_bridge.* u_irq_ctrl.*
  u_cfg_loader.* u_aging_timer.* u_event_collector.* u_alarm_cdc.* u_alarm_reset.* u_core_reset.*}
set label [dict create]
set matched [dict create]
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { [$master isBlock] } {
    dict set label $inst $name
  } elseif { [regexp {^(u_[a-z_0-9]+(\.gen_stage\[[0-9]+\])?)\.} $name -> module] } {
    set group $module
    foreach pattern $column_patterns {
      if { [string match $pattern $name] } {
        set group column
        dict incr matched $pattern
      }
    }
    dict set label $inst $group
  } else {
    lappend free $inst
  }
}
foreach pattern $column_patterns {
  if { ![dict exists $matched $pattern] } {
    error "No cell matches $pattern of the column's modules."
  }
}

# Unnamed logic takes the label of its neighbours where they all share
# one. Clock and scan nets, and nets of over 16 pins, do not count.
set skip {clk axi_clk alarm_clk scan_en test_mode}
set changed 1
while { $changed } {
  set changed 0
  set still_free {}
  foreach inst $free {
    set seen {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $skip
           || [llength [$net getITerms]] > 16 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour ne $inst && [dict exists $label $neighbour] } {
          lappend seen [dict get $label $neighbour]
        }
      }
    }
    set seen [lsort -unique $seen]
    if { [llength $seen] == 1 } {
      dict set label $inst [lindex $seen 0]
      set changed 1
    } else {
      lappend still_free $inst
    }
  }
  set free $still_free
}

# The region is closed to all other cells. It keeps a lane along the
# slice-side edge of the column, and the strip below, for the repair
# buffers and the logic that joins the column to the pipes.
set lane [ord::microns_to_dbu $::env(TOP_COLUMN_LANE)]
set first_slice_x [$core xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "oam_slice" } {
    set first_slice_x [expr { min($first_slice_x, [[$inst getBBox] xMin]) }]
    set strip_top [[$inst getBBox] yMin]
  }
}
set x1 [expr { $first_slice_x - [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)] - $lane }]
set region [odb::dbRegion_create $block west_column]
odb::dbBox_create $region [$core xMin] $strip_top $x1 [$core yMax]
set group [odb::dbGroup_create $region west_column]
set count 0
set area 0
dict for {inst group_name} $label {
  if { $group_name eq "column" } {
    $group addInst $inst
    incr count
    set area [expr { $area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] }]
  }
}
puts [format "Region west_column: %d cells, %.1f um2, x %.3f to %.3f, y from %.3f; %d cells left free" \
  $count [expr { $area / pow([$block getDbUnitsPerMicron], 2) }] \
  [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $strip_top] [llength $free]]
