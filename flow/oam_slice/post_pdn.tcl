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
# where M4 needs 40 nm. Every M4 via whose shape comes within 0.2 um of the
# box round a memory's signal pins is taken out; each stripe keeps its vias
# to the other straps.
set units [$block getDbUnitsPerMicron]
set keep_out [expr { int(0.2 * $units) }]
set pin_zones {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_256x32" } {
    continue
  }
  set x0 {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || [llength [[$iterm getMTerm] getMPins]] == 0 } {
      continue
    }
    set box [$iterm getBBox]
    if { $x0 eq {} } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
  }
  lappend pin_zones [list [expr { $x0 - $keep_out }] [expr { $y0 - $keep_out }] \
                          [expr { $x1 + $keep_out }] [expr { $y1 + $keep_out }]]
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
      foreach zone $pin_zones {
        lassign $zone x0 y0 x1 y1
        if { [$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1 } {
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
