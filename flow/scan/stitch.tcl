# Scan chain stitch by location, per clock domain

set block [ord::get_db_block]

# A rough first placement gives the locations.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density [place_density_with_lb_addon] -overflow 0.2 \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    if { [info exists ::scan_clock_root($net)] } {
      return $::scan_clock_root($net)
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set ::scan_clock_root($net) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$cell findITerm A] getNet]
    } else {
      error "Clock of [[$iterm getInst] getName] comes from $master [$cell getName]."
    }
  }
  error "Clock pin of [[$iterm getInst] getName] has no source."
}

# Scan flops in the fan-in of a net, up to a few gates back
proc fanin_flops { net depth } {
  set found {}
  if { $net eq "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set cell [$iterm getInst]
    if { [string match SDF* [[$cell getMaster] getName]] } {
      lappend found $cell
    } elseif { $depth > 0 && ![[$cell getMaster] isBlock] } {
      foreach input [$cell getITerms] {
        if { [$input isInputSignal] } {
          lappend found {*}[fanin_flops [$input getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $found
}

# Removes a net that drives nothing, with the buffers and tie cells behind it
proc remove_dead_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach cell $drivers {
    if { ![regexp {^(BUF|INV|HB|TIE)} [[$cell getMaster] getName]] } {
      return
    }
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
  }
  foreach cell $drivers {
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_driver $input
  }
}

# Chains of every domain, given as CLOCK_PORT:BIT of scan_in and scan_out
set domain_chains [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] domain index
  dict lappend domain_chains $domain $index
}

# Scan flops by domain, and synchronizer stages by instance (SCAN_SYNC_PATTERNS
# matches the instance that holds them)
set flops [dict create]
set sync_groups [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] ne "NULL" } {
    error "Scan flop [$inst getName] is already on a chain."
  }
  set domain [clock_root [$inst findITerm CLK]]
  if { ![dict exists $domain_chains $domain] } {
    error "Scan flop [$inst getName] is clocked from $domain, which has no chain."
  }
  dict lappend flops $domain $inst
  set parent [regsub {[./][^./]+$} [$inst getName] ""]
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if { [string match $pattern $parent] } {
      dict lappend sync_groups $parent $inst
      set in_sync($inst) $parent
    }
  }
}

dict for {domain indices} $domain_chains {
  if { ![dict exists $flops $domain] } {
    error "Chains $indices of domain $domain have no scan flops."
  }
}

# A synchronizer is stitched first stage to last: each stage follows the
# stage of its own instance that feeds its D pin, through the reset gating.
set first_stages {}
dict for {parent stages} $sync_groups {
  foreach stage $stages {
    set sources {}
    foreach source [lsort -unique [fanin_flops [[$stage findITerm D] getNet] 3]] {
      if { $source ne $stage && [info exists in_sync($source)] && $in_sync($source) eq $parent } {
        lappend sources $source
      }
    }
    if { [llength $sources] > 1 } {
      error "Synchronizer stage [$stage getName] follows [llength $sources] stages."
    } elseif { [llength $sources] == 1 } {
      if { [info exists next_stage([lindex $sources 0])] } {
        error "Synchronizer stage [[lindex $sources 0] getName] feeds two stages."
      }
      set next_stage([lindex $sources 0]) $stage
    } else {
      lappend first_stages $stage
    }
  }
}
foreach stage $first_stages {
  set unit [list $stage]
  while { [info exists next_stage([lindex $unit end])] } {
    lappend unit $next_stage([lindex $unit end])
  }
  set sync_unit($stage) $unit
}

# Units in snake order over vertical strips 5 um wide, then cut into chains
# of equal length at unit boundaries.
set strip [ord::microns_to_dbu 5.0]
dict for {domain members} $flops {
  set units {}
  foreach inst $members {
    if { [info exists in_sync($inst)] && ![info exists sync_unit($inst)] } {
      continue
    }
    set unit [expr { [info exists sync_unit($inst)] ? $sync_unit($inst) : [list $inst] }]
    lassign [[lindex $unit 0] getLocation] x y
    set column [expr { $x / $strip }]
    set key [expr { $column % 2 ? -$y : $y }]
    lappend units [list $column $key [$inst getName] $unit]
  }
  set units [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $units]]]

  set indices [dict get $domain_chains $domain]
  set total [llength $members]
  set chains {}
  set chain {}
  set done 0
  set count [llength $indices]
  foreach unit $units {
    set stages [lindex $unit 3]
    set limit [expr { double($total) * ([llength $chains] + 1) / $count }]
    if { [llength $chain] > 0 && [llength $chains] < $count - 1
         && $done + [llength $stages] / 2.0 > $limit } {
      lappend chains $chain
      set chain {}
    }
    lappend chain {*}$stages
    incr done [llength $stages]
  }
  lappend chains $chain
  if { [llength $chains] != $count } {
    error "Domain $domain has [llength $chains] chains for $count scan ports."
  }

  foreach index $indices chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      error "Chain $index has no scan_in\[$index\] or scan_out\[$index\] port."
    }
    set previous [$scan_in getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] eq "NULL" } {
        $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
      }
      set previous [$output getNet]
    }

    # The scan output leaves its tie cell for the last flop of the chain.
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_driver $old
    puts [format "Scan chain %2d (%s): %5d flops, %s to %s" $index $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
