# Wire behind each input of a level, and what a lumped pin model makes of it

proc fail {message} {
  puts "input wires: FAIL, $message"
  exit 1
}

foreach name {WIRES_STEP WIRES_LIBS WIRES_ODB WIRES_SPEF WIRES_DRIVER WIRES_DIR WIRES_LABEL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set step $::env(WIRES_STEP)
if { $step ni {lumped rc ideal} } {
  fail "step $step is not lumped, rc or ideal"
}
foreach file [concat $::env(WIRES_LIBS) $::env(WIRES_ODB) $::env(WIRES_SPEF)] {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}
set stem [file join $::env(WIRES_DIR) $::env(WIRES_LABEL)]

foreach lib $::env(WIRES_LIBS) {
  read_liberty $lib
}
read_db $::env(WIRES_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Every data input against a plain clock, with no case analysis, so that the
# test inputs and resets are timed like the rest
set clock_port [get_ports clk]
create_clock -name clk -period 1111 $clock_port
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs

# Wire capacitance of each net, from the SPEF, in fF
proc spef_wire_caps { file } {
  set handle [open $file]
  set names [dict create]
  set caps [dict create]
  set scale 1.0
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> factor unit] } {
      set scale [expr { $factor * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]] }]
    } elseif { [regexp {^\*(\d+)\s+(\S+)$} $line -> index name] } {
      dict set names *$index [string map {\\ {}} $name]
    } elseif { [regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total] } {
      if { [dict exists $names $net] } {
        set net [dict get $names $net]
      }
      dict set caps [string map {\\ {}} $net] [expr { $total * $scale }]
    }
  }
  close $handle
  return $caps
}

# Loads of an input's net, and the net's wire
proc input_net { port } {
  set net [get_nets -quiet -of_objects $port]
  if { $net eq "" } {
    return {}
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] eq "input" } {
      lappend loads $pin
    }
  }
  return [list $net $loads]
}

# Arrival and slew at every load, rise and fall
proc load_rows { handle port loads } {
  foreach pin $loads {
    set row [list [get_full_name $port] [get_full_name $pin]]
    foreach edge {rise fall} {
      lappend row [get_property $pin arrival_max_$edge] [get_property $pin slew_max_$edge]
    }
    puts $handle [join $row \t]
  }
}

# Steps, a session each
# A view holds an input's wire as one capacitance at its pin, which the top's
# driver then drives, and its tables add the wire's delay from an ideal ramp
# at the pin. So the view reads a load at the driver's delay into the lumped
# capacitance (step lumped) plus the wire's delay from a ramp of that slew
# (step ideal), and flat timing at the driver into the RC network (step rc).
if { $step eq "lumped" } {
  set caps [spef_wire_caps $::env(WIRES_SPEF)]
  set_driving_cell -lib_cell $::env(WIRES_DRIVER) -pin Y $inputs
  set handle [open $stem.nets.tsv w]
  puts $handle "port\tnet\tloads\tlength_um\twire_ff\tpin_ff"
  foreach port $inputs {
    lassign [input_net $port] net loads
    set name [get_full_name $port]
    if { [llength $loads] == 0 } {
      puts $handle "$name\t\t0\t0\t0\t0"
      continue
    }
    set net_name [get_full_name $net]
    if { ![dict exists $caps $net_name] } {
      fail "net $net_name of $name is not in $::env(WIRES_SPEF)"
    }
    set wire_ff [dict get $caps $net_name]
    set pin_ff 0.0
    foreach pin $loads {
      set pin_ff [expr { $pin_ff + [get_property [get_property $pin liberty_port] capacitance] }]
    }
    set wire [[$block findNet $net_name] getWire]
    set length [expr { $wire eq "NULL" ? 0.0 : double([$wire getLength]) / $units }]
    set_load -wire_load $wire_ff $net
    puts $handle [join [list $name $net_name [llength $loads] [format %.2f $length] [format %.3f $wire_ff] \
                          [format %.3f $pin_ff]] \t]
  }
  close $handle
} elseif { $step eq "rc" } {
  read_spef $::env(WIRES_SPEF)
  set_driving_cell -lib_cell $::env(WIRES_DRIVER) -pin Y $inputs
} else {
  # The lumped step's slew at each pin, as the view's tables are indexed
  read_spef $::env(WIRES_SPEF)
  set handle [open $stem.lumped.tsv]
  gets $handle
  set pin_slews [dict create]
  while { [gets $handle line] >= 0 } {
    lassign [split $line \t] name load rise_arrival rise_slew fall_arrival fall_slew
    dict set pin_slews $name [list $rise_slew $fall_slew]
  }
  close $handle
  dict for {name slews} $pin_slews {
    set_input_transition -rise [lindex $slews 0] [get_ports $name]
    set_input_transition -fall [lindex $slews 1] [get_ports $name]
  }
}

# The lumped step's slew is the port's own, since it has no wire.
set handle [open $stem.$step.tsv w]
puts $handle "port\tload\trise_arrival\trise_slew\tfall_arrival\tfall_slew"
foreach port $inputs {
  lassign [input_net $port] net loads
  if { $step eq "lumped" } {
    set row [list [get_full_name $port] {}]
    foreach edge {rise fall} {
      set arrival {}
      foreach pin $loads {
        set arrival [get_property $pin arrival_max_$edge]
      }
      lappend row $arrival [get_property $port slew_max_$edge]
    }
    puts $handle [join $row \t]
  } else {
    load_rows $handle $port $loads
  }
}
close $handle
puts "input wires: $step step of $::env(WIRES_LABEL) in $stem.$step.tsv"
if { $step ne "ideal" } {
  exit 0
}

# Comparison at each input's worst load
proc read_rows { file } {
  set rows [dict create]
  set handle [open $file]
  gets $handle
  while { [gets $handle line] >= 0 } {
    set fields [split $line \t]
    dict set rows [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
  }
  close $handle
  return $rows
}
set lumped [read_rows $stem.lumped.tsv]
set rc [read_rows $stem.rc.tsv]
set ideal [read_rows $stem.ideal.tsv]

set handle [open $stem.nets.tsv]
gets $handle
set table [open $stem.tsv w]
puts $table [join {port group net loads length_um wire_ff lumped_ff driver_lumped_ps slew_lumped_ps
  load arrival_flat_ps arrival_view_ps error_ps load_slew_flat_ps load_slew_view_ps slew_error_ps} \t]
set rows 0
while { [gets $handle line] >= 0 } {
  lassign [split $line \t] name net loads length wire_ff pin_ff
  regsub {\[\d+\]$} $name {} group
  set row [list $name $group $net $loads $length $wire_ff [format %.3f [expr { $wire_ff + $pin_ff }]]]
  if { $loads == 0 } {
    puts $table [join [concat $row [lrepeat 9 {}]] \t]
    incr rows
    continue
  }
  lassign [dict get $lumped $name {}] rise_driver rise_pin_slew fall_driver fall_pin_slew
  set worst {}
  dict for {load figures} [dict get $rc $name] {
    lassign $figures rise_flat rise_flat_slew fall_flat fall_flat_slew
    lassign [dict get $ideal $name $load] rise_wire rise_view_slew fall_wire fall_view_slew
    foreach edge {rise fall} {
      set driver [set ${edge}_driver]
      set view [expr { $driver + [set ${edge}_wire] }]
      set error [expr { $view - [set ${edge}_flat] }]
      if { $worst eq "" || abs($error) > abs([lindex $worst 4]) } {
        set worst [list $driver [set ${edge}_pin_slew] $load [set ${edge}_flat] $view $error \
                     [set ${edge}_flat_slew] [set ${edge}_view_slew]]
      }
    }
  }
  lassign $worst driver pin_slew load flat view error flat_slew view_slew
  lappend row [format %.2f $driver] [format %.2f $pin_slew] $load [format %.2f $flat] [format %.2f $view] \
    [format %.2f $error] [format %.2f $flat_slew] [format %.2f $view_slew] [format %.2f [expr { $view_slew - $flat_slew }]]
  puts $table [join $row \t]
  incr rows
}
close $handle
puts $table "#end\t$rows"
close $table
puts "input wires: $rows inputs of $::env(WIRES_LABEL) in $stem.tsv"
