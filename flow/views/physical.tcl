# Abstract and netlists of one level from its final database

foreach name {VIEW_LEVEL VIEW_ODB VIEW_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "physical: $name is not set"
  }
}

read_db $::env(VIEW_ODB)
set level $::env(VIEW_LEVEL)

# Fillers, taps and decaps have no function, and the logic netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name] } {
      lappend physical $name
    }
  }
}
if { [llength $physical] == 0 } {
  error "physical: no filler, tap or decap master in $::env(VIEW_ODB)"
}

write_verilog $::env(VIEW_DIR)/${level}_with_physical.v
write_verilog -remove_cells $physical $::env(VIEW_DIR)/${level}.v

if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "physical: $level netlists written, [llength $physical] physical masters left out of ${level}.v"
