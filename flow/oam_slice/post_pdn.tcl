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

check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/2_floorplan.def
