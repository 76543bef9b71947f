# Utilization at start, supply checks and the floorplan DEF

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
puts [format "Utilization at start: %.2f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr { 100 * ($cell_area + $macro_area) / $core_area }] \
  [expr { $cell_area / pow([$block getDbUnitsPerMicron], 2) }] \
  [expr { $macro_area / pow([$block getDbUnitsPerMicron], 2) }] \
  [expr { $core_area / pow([$block getDbUnitsPerMicron], 2) }]]

# Vias beside the memories' pins
# A memory's M4 supply stripes end 24 nm short of its pin column, and a via
# that an M5 strap lands on a stripe's end comes within 39 nm of the pins,
# where M4 needs 40 nm. Vias within 0.2 um of a memory's pin edge are taken
# out; each stripe keeps its vias to the other straps.
set units [$block getDbUnitsPerMicron]
set keep_out [expr { int(0.2 * $units) }]
set pin_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_256x32" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    lappend pin_edges [list [expr { [$box xMax] - $keep_out }] [$box xMax] [$box yMin] [$box yMax]]
  } else {
    lappend pin_edges [list [$box xMin] [expr { [$box xMin] + $keep_out }] [$box yMin] [$box yMax]]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via eq "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] ne "M4" } {
        continue
      }
      set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
      set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
      foreach edge $pin_edges {
        lassign $edge x0 x1 y0 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "M4 supply vias removed beside memory pins: $removed"

check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/2_floorplan.def
