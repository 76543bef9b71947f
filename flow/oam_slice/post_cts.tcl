# Memories onto the register tree, then timing repair against the tree
#
# A memory's clock pin loads 25 fF, so each one gets a buffer of its own,
# driven from the net that feeds the nearest leaf buffer. It then sees about
# the insertion delay of the registers around it.

set block [ord::get_db_block]

proc leaf_drivers {block} {
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver "NULL"
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK"
                 && [string match *DF* [[[$iterm getInst] getMaster] getName]] } {
        incr registers
      }
    }
    if { $driver ne "NULL" && $registers > 0 && [[$driver getInst] findITerm A] ne "NULL" } {
      lappend leaves [list [$driver getInst] {*}[lrange [$driver getAvgXY] 1 2]]
    }
  }
  return $leaves
}

set leaves [leaf_drivers $block]
if { [llength $leaves] == 0 } {
  error "No leaf buffers of the register tree were found."
}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry name old_net
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_buffer dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $distance < $best_distance } {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # At the pin, legalized below
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  puts [format "%s clk on %s from %s" $name [$buffer getName] [$parent getName]]
  incr index
}
global_connect
detailed_placement
set_dont_touch [get_cells clkbuf_memory_*]

# Port budgets against the tree
# The SDC keeps its own variables at global level.
set ::clock_tree_built 1
uplevel #0 [list source $::env(TIMING_SDC)]

source [file join $::env(FLOW_DIR) scan order_by_leaf.tcl]
estimate_parasitics -placement
report_clock_skew -digits 3
# The tools' make include gives the hold repair's own options.
repair_timing_helper {*}[expr { [info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {} }]
detailed_placement
check_placement -verbose

set report_stage 4_cts
source [file join [file dirname [info script]] report_paths.tcl]
