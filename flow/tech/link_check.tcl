# Link a netlist against the run-time platform; any cell it lacks is an error

set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set top $::env(TOP)

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/*.lef]] {
  if {[string match *asap7_tech_* $lef]} continue
  read_lef $lef
}
foreach lib [lsort [glob $platform/lib/NLDM/fake*.lib]] {
  read_liberty $lib
}

# Link
read_verilog $netlist
if {[catch {link_design $top} message]} {
  puts "LINK FAIL $top: $message"
  exit 1
}

# Every instance has a master in LEF and, for macros, a Liberty cell
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
    lappend missing [$master getName]
  }
}
if {[llength $missing]} {
  puts "LINK FAIL $top: no Liberty for [lsort -unique $missing]"
  exit 1
}

puts "LINK PASS $top: [llength [[ord::get_db_block] getInsts]] instances"
