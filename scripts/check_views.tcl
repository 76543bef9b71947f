# Read one level's hand-off views back in a fresh timing session

set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "FAULT: $message"
}

proc finish {} {
  set label "$::env(CHECK_LEVEL) $::env(CHECK_CORNER) $::env(CHECK_MODE)"
  if { [llength $::faults] } {
    puts "CHECK FAIL $label: [llength $::faults] fault(s), first: [lindex $::faults 0]"
    exit 1
  }
  puts "CHECK PASS $label: $::summary"
  exit 0
}

proc setting {name} {
  if { ![info exists ::env($name)] } {
    return ""
  }
  return $::env($name)
}

foreach name {CHECK_LEVEL CHECK_CORNER CHECK_MODE CHECK_LEFS CHECK_LIBS CHECK_NETLIST CHECK_VIEW_LEF CHECK_VIEW_LIB} {
  if { [setting $name] eq "" } {
    puts "CHECK FAIL: $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set summary ""

# Every named file is there
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_VIEW_LEF) \
                $::env(CHECK_VIEW_LIB) [setting CHECK_SPEF] [setting CHECK_SDC] [setting CHECK_SLACK]] {
  if { ![file readable $file] } {
    fault "$file is missing"
  }
}
if { [llength $faults] } {
  finish
}

# Libraries
foreach lef $::env(CHECK_LEFS) {
  if { [catch {read_lef $lef} message] } {
    fault "LEF $lef does not read: $message"
  }
}
foreach lib $::env(CHECK_LIBS) {
  if { [catch {read_liberty $lib} message] } {
    fault "Liberty $lib does not read: $message"
  }
}
if { [llength $faults] } {
  finish
}

# Netlist
if { [catch {read_verilog $::env(CHECK_NETLIST)} message] } {
  fault "netlist $::env(CHECK_NETLIST) does not read: $message"
  finish
}
if { [catch {link_design $level} message] } {
  fault "netlist $::env(CHECK_NETLIST) does not link: $message"
  finish
}
set instances [[ord::get_db_block] getInsts]
set unlinked {}
foreach inst $instances {
  set master [$inst getMaster]
  if { [$master isBlock] && [get_lib_cells -quiet [$master getName]] eq "" } {
    lappend unlinked [$master getName]
  }
}
if { [llength $unlinked] } {
  fault "no Liberty for the macros [lsort -unique $unlinked]"
}
append summary "[llength $instances] instances linked"

# The level's own LEF and Liberty views against its netlist
set ports {}
foreach port [all_inputs] {
  dict set ports [get_full_name $port] input
}
foreach port [all_outputs] {
  dict set ports [get_full_name $port] output
}

if { [catch {read_lef $::env(CHECK_VIEW_LEF)} message] } {
  fault "LEF view $::env(CHECK_VIEW_LEF) does not read: $message"
} else {
  set macro ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $level]
    if { $found ne "NULL" && $found ne "" } {
      set macro $found
    }
  }
  if { $macro eq "" } {
    fault "LEF view $::env(CHECK_VIEW_LEF) has no macro $level"
  } else {
    set lef_pins {}
    foreach term [$macro getMTerms] {
      if { [$term getSigType] in {POWER GROUND} } {
        continue
      }
      dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
    dict for {name direction} $ports {
      if { ![dict exists $lef_pins $name] } {
        fault "LEF view has no pin $name"
      } elseif { [dict get $lef_pins $name] ne $direction } {
        fault "LEF view gives $name as [dict get $lef_pins $name], the netlist as $direction"
      }
    }
    foreach name [dict keys $lef_pins] {
      if { ![dict exists $ports $name] } {
        fault "LEF view has a pin $name that the netlist lacks"
      }
    }
  }
}

if { [catch {read_liberty $::env(CHECK_VIEW_LIB)} message] } {
  fault "Liberty view $::env(CHECK_VIEW_LIB) does not read: $message"
} else {
  set cell [get_lib_cells -quiet */$level]
  if { [llength $cell] != 1 } {
    fault "Liberty view $::env(CHECK_VIEW_LIB) has [llength $cell] cells named $level, not one"
  } else {
    set lib_pins {}
    foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    dict for {name direction} $ports {
      if { ![dict exists $lib_pins $name] } {
        fault "Liberty view has no pin $name"
      } elseif { [dict get $lib_pins $name] ne $direction } {
        fault "Liberty view gives $name as [dict get $lib_pins $name], the netlist as $direction"
      }
    }
    # Bus names stand beside their bits, so only a name that no bit begins with counts.
    dict for {name direction} $lib_pins {
      if { ![dict exists $ports $name] && [llength [dict filter $ports key "$name\\\[*"]] == 0 } {
        fault "Liberty view has a pin $name that the netlist lacks"
      }
    }
  }
}

# Parasitics
# A driver whose net reaches no load has nothing to annotate, and is passed.
if { [setting CHECK_SPEF] ne "" } {
  if { [catch {read_spef $::env(CHECK_SPEF)} message] } {
    fault "SPEF $::env(CHECK_SPEF) does not read: $message"
  } else {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if { ![regexp {Found (\d+) unannotated drivers} $annotation -> total] } {
      fault "no annotation report after read_spef"
    } else {
      set loaded {}
      set listing 0
      foreach line [split $annotation "\n"] {
        if { [regexp {^Found} $line] } {
          set listing [string match "*unannotated drivers*" $line]
          continue
        }
        set name [string trim $line]
        if { !$listing || $name eq "" } {
          continue
        }
        set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
        set net [get_nets -quiet -of_objects $driver]
        if { [llength $driver] != 1 } {
          fault "unannotated driver $name is not a pin or port of the netlist"
        } elseif { [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
          lappend loaded $name
        }
      }
      if { [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0 } {
        fault "$partial drivers partially unannotated after read_spef"
      }
      if { [llength $loaded] } {
        fault "[llength $loaded] loaded nets unannotated after read_spef, first driver [lindex $loaded 0]"
      }
      append summary ", parasitics on every loaded net ($total drivers without a load)"
    }
  }
}

# Constraints
# Every object query in the SDC is run again, and one that matches nothing fails.
if { [setting CHECK_SDC] ne "" } {
  set stream [open $::env(CHECK_SDC)]
  set text [read $stream]
  close $stream
  if { [catch {read_sdc $::env(CHECK_SDC)} message] } {
    fault "SDC $::env(CHECK_SDC) does not read: $message"
  } else {
    set queries [regexp -all -inline {\[(get_ports|get_pins|get_clocks|get_lib_cells|get_cells|get_nets) \{([^\}]*)\}\]} $text]
    set empty {}
    foreach {whole command pattern} $queries {
      if { [llength [$command -quiet $pattern]] == 0 } {
        lappend empty "$command $pattern"
      }
    }
    if { [llength $queries] == 0 } {
      fault "SDC $::env(CHECK_SDC) names no object"
    }
    if { [llength $empty] } {
      fault "SDC names [llength $empty] object(s) that match nothing, first: [lindex $empty 0]"
    }
    if { [llength [all_clocks]] == 0 } {
      fault "SDC $::env(CHECK_SDC) defines no clock"
    }
    append summary ", [expr { [llength $queries] / 3 }] SDC objects found"
  }
}

# Port slack against the block's own constraints
# The integration SDC may time an output worse than the block's own, by the
# clock path that the block shares with its reference register, never better.
# No port may miss under the driver and load that the integration SDC states.
if { [setting CHECK_SLACK] ne "" && [setting CHECK_SDC] ne "" } {
  set_propagated_clock [all_clocks]
  set worse 0.0
  set worst_port none
  set least {max "" min ""}
  set least_port {max "" min ""}
  set compared 0
  set stream [open $::env(CHECK_SLACK)]
  foreach row [split [read $stream] "\n"] {
    if { $row eq "" } {
      continue
    }
    lassign [split $row "\t"] name block_max block_min
    set port [get_ports -quiet $name]
    if { [llength $port] != 1 } {
      fault "slack table names port $name, which the netlist lacks"
      continue
    }
    foreach side {max min} block [list $block_max $block_min] {
      set here [get_property $port slack_$side]
      # Unconstrained ends read INF, which must stay so.
      if { ![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $block] || ![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $here] } {
        if { $block ne $here } {
          fault "$name $side slack is $here here, $block under the block's own SDC"
        }
        continue
      }
      incr compared
      if { [dict get $least $side] eq "" || $here < [dict get $least $side] } {
        dict set least $side $here
        dict set least_port $side [format "%s, %.2f ps under the block's own" $name $block]
      }
      if { $here < 0 } {
        fault [format "%s %s slack %.2f ps under the driver and load that the views state" $name $side $here]
      }
      if { $here > $block + 0.5 } {
        fault [format "%s %s slack %.2f ps here, %.2f ps under the block's own SDC" $name $side $here $block]
      }
      if { $block - $here > $worse } {
        set worse [expr { $block - $here }]
        set worst_port "$name $side"
      }
    }
  }
  close $stream
  append summary [format ", %d port slacks none better than the block's own, at most %.2f ps worse (%s)" \
    $compared $worse $worst_port]
  append summary [format ", least port slack here %.2f ps setup (%s), %.2f ps hold (%s)" \
    [dict get $least max] [dict get $least_port max] [dict get $least min] [dict get $least_port min]]
}

finish
