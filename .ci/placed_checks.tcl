# Checks on a placed database: constraints, macros and supplies

set platform $::env(PLATFORM_DIR)
set faults 0
proc fault {text} {
  puts "FAULT $text"
  incr ::faults
}

read_db $::env(ODB)
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Constraints
# Objects that the SDC names but the database lacks show as warnings, which
# make greps from this log.
puts "SDC BEGIN"
read_sdc $::env(SDC)
puts "SDC END"
with_output_to_variable setup_text {check_setup -verbose}
if {[string trim $setup_text] ne ""} {
  fault "check_setup:\n$setup_text"
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros: placed and fixed, inside the core, clear of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fault "no macro in [$block getName]"
}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every power and ground pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fault "[expr {$unconnected - 10}] more supply pins unconnected"
}

puts "PLACED CHECKS [expr {$faults ? "FAIL" : "PASS"}]: [llength $macros] macros, [llength [$block getInsts]] instances, $faults faults"
exit [expr {$faults ? 1 : 0}]
