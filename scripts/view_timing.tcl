# Port timing of one level, by its netlist or by its Liberty view

proc fail {message} {
  puts "view timing: FAIL, $message"
  exit 1
}

foreach name {TIMING_SIDE TIMING_LEVEL TIMING_LIBS TIMING_LEFS TIMING_NETLIST TIMING_SDC TIMING_CLOCK_SLEW TIMING_INPUT_SLEW TIMING_LOAD TIMING_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set side $::env(TIMING_SIDE)
set level $::env(TIMING_LEVEL)
set drive [expr { [info exists ::env(TIMING_DRIVE)] ? $::env(TIMING_DRIVE) : "" }]
if { $drive ni {"" driver} } {
  fail "the point's drive '$drive' is neither empty nor driver"
}
set joint [expr { [info exists ::env(JOINT_INPUTS)] ? $::env(JOINT_INPUTS) : "" }]
if { $joint ni {"" 0 1} } {
  fail "JOINT_INPUTS is '$joint', not 0 or 1"
}
if { $joint ne "" && (![info exists ::env(JOINT_INPUTS_HOOK)] || ![file readable $::env(JOINT_INPUTS_HOOK)]) } {
  fail "JOINT_INPUTS is set and JOINT_INPUTS_HOOK names no readable file"
}
if { $side eq "netlist" } {
  set own_files [list $::env(TIMING_SPEF)]
} elseif { $side eq "view" } {
  set own_files [list $::env(TIMING_VIEW_LIB) $::env(TIMING_VIEW_LEF)]
} else {
  fail "side $side is neither netlist nor view"
}
foreach file [concat $::env(TIMING_LIBS) $::env(TIMING_LEFS) $::env(TIMING_NETLIST) $::env(TIMING_SDC) $own_files] {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}

# Libraries
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}

# Design
if { $side eq "netlist" } {
  read_verilog $::env(TIMING_NETLIST)
  link_design $level
  read_spef $::env(TIMING_SPEF)

  # The view has no gates of its own to time, so the router's joint-input
  # model is set on this side alone.
  if { $joint ne "" } {
    source $::env(JOINT_INPUTS_HOOK)
    joint_inputs $joint
    puts "view timing: joint-input model $joint"
  }
} else {
  read_liberty $::env(TIMING_VIEW_LIB)
  read_lef $::env(TIMING_VIEW_LEF)

  # The wrapper takes the level's ports, buses included, from the netlist's
  # module header and places the view as u_view.
  set netlist [open $::env(TIMING_NETLIST)]
  set text [read $netlist]
  close $netlist
  if { ![regexp -indices "module\\s+$level\\s*\\((\[^)\]*)\\);" $text whole header_span] } {
    fail "no module $level in $::env(TIMING_NETLIST)"
  }
  set header [string range $text {*}$header_span]
  set start [expr { [lindex $whole 1] + 1 }]
  set body [string range $text $start [string first endmodule $text $start]]
  set names [regsub -all {\s+} $header ""]
  set wrapper [open [file rootname $::env(TIMING_TABLE)]_wrap.v w]
  puts $wrapper "module ${level}_wrap ($names);"
  foreach {line direction range port_list} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);} $body] {
    puts $wrapper "  $direction $range $port_list;"
  }
  set connections {}
  foreach name [split $names ,] {
    lappend connections ".$name\($name\)"
  }
  puts $wrapper "  $level u_view ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog [file rootname $::env(TIMING_TABLE)]_wrap.v
  link_design ${level}_wrap
}

# Integration SDC
# The design is already current, so that line is left out. The driving
# cells are set after the boundary's input slew, and only at a driven point.
set sdc [open $::env(TIMING_SDC)]
set sdc_lines [split [read $sdc] "\n"]
close $sdc
set kept {}
set driving_cells {}
foreach line $sdc_lines {
  if { [string match "set_driving_cell*" $line] } {
    if { [string index $line end] eq "\\" } {
      fail "unparsed driving cell line, continued on the next: $line"
    }
    lappend driving_cells $line
  } elseif { ![string match "current_design*" $line] } {
    lappend kept $line
  }
}
if { $drive eq "" } {
  puts "view timing: [llength $driving_cells] driving cell lines left out of the SDC"
}
set sdc_copy [file rootname $::env(TIMING_TABLE)].sdc
set sdc [open $sdc_copy w]
puts $sdc [join $kept "\n"]
close $sdc
read_sdc $sdc_copy

# Boundary
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_ports -quiet [get_full_name $source]] ne "" } {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set clock_ports [lsort -unique $clock_ports]
if { $clock_ports eq "" } {
  fail "the SDC defines no clock on a port"
}
set_input_transition $::env(TIMING_CLOCK_SLEW) [get_ports $clock_ports]
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend data_inputs $port
  }
}
set_input_transition $::env(TIMING_INPUT_SLEW) $data_inputs
set_load -pin_load $::env(TIMING_LOAD) [all_outputs]
puts "view timing: clock ports $clock_ports at $::env(TIMING_CLOCK_SLEW), [llength $data_inputs] inputs at\
  $::env(TIMING_INPUT_SLEW), [llength [all_outputs]] outputs at $::env(TIMING_LOAD)"

# Driven point
# Each input is driven by the cell that the SDC states, with the point's
# input slew at the driver's own input. Every input figure is then taken at
# the driver's input and counts its delay into the netlist's RC wire or into
# the view's lumped pin. A level whose SDC states no driver takes
# TIMING_DEFAULT_DRIVER on every data input.
if { $drive eq "driver" } {
  set slew $::env(TIMING_INPUT_SLEW)
  set cells {}
  set driven {}
  set drive_lines {}
  foreach line $driving_cells {
    if { ![regexp {\-lib_cell \{?([^\s\}]+)\}?} $line -> cell]
         || ![regexp {\[get_ports \{[^\}]+\}\]} $line] } {
      fail "unparsed driving cell line: $line"
    }
    lappend cells $cell
    foreach {whole names} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
      lappend driven {*}$names
    }
    set line [regsub -all {\s-input_transition_(rise|fall)\s+\S+} $line ""]
    lappend drive_lines [regsub {^set_driving_cell} $line \
                           "set_driving_cell -input_transition_rise $slew -input_transition_fall $slew"]
  }
  set origin "the SDC"
  if { $driving_cells eq "" } {
    if { ![info exists ::env(TIMING_DEFAULT_DRIVER)] || $::env(TIMING_DEFAULT_DRIVER) eq "" } {
      fail "the SDC states no driving cell and TIMING_DEFAULT_DRIVER is not set"
    }
    set cells [list $::env(TIMING_DEFAULT_DRIVER)]
    set origin "TIMING_DEFAULT_DRIVER, as the SDC states none"
    foreach port $data_inputs {
      lappend driven [get_full_name $port]
    }
  }
  set cells [lsort -unique $cells]
  foreach cell $cells {
    if { [get_lib_cells -quiet */$cell] eq "" } {
      fail "driving cell $cell is in no library"
    }
  }
  if { $driving_cells eq "" } {
    set_driving_cell -lib_cell $cells -pin Y -input_transition_rise $slew -input_transition_fall $slew $data_inputs
  }
  foreach line $drive_lines {
    eval $line
  }

  set driven [lsort -unique $driven]
  set ramp 0
  foreach port $data_inputs {
    if { [get_full_name $port] ni $driven } {
      incr ramp
    }
  }
  puts "view timing: [llength $driven] inputs driven by [join $cells {, }] from $origin, at $slew ps on its\
    input; $ramp data inputs at the ramp"
}

# Port delays of 0 against each port's own clock
# With the data at the port at the clock edge, an input's max slack is the
# latest time that it may arrive, and minus its min slack the time that it
# must stay.
set port_clock {}
foreach line $kept {
  if { [regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\] (-clock_fall )?.*\[get_ports \{([^\}]+)\}\]} \
          $line -> kind clock fall port] } {
    dict set port_clock $port [list $kind $clock [expr { $fall ne "" }]]
  }
}
dict for {port setting} $port_clock {
  lassign $setting kind clock fall
  set edge [expr { $fall ? "-clock_fall" : "" }]
  set_${kind}_delay 0 -clock [get_clocks $clock] {*}$edge [get_ports $port]
}
puts "view timing: [dict size $port_clock] port delays set to 0"

# Table
# The capture edge is given for setup, since the setup arc counts back from it.
set table [open $::env(TIMING_TABLE) w]
puts $table "port\tquantity\tvalue\treference"
proc row {table port quantity value reference} {
  puts $table "$port\t$quantity\t$value\t$reference"
}
set rows 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  set period 0
  if { [dict exists $port_clock $name] } {
    set period [get_property [get_clocks [lindex [dict get $port_clock $name] 1]] period]
  }
  foreach edge {rise fall} {
    row $table $name setup_$edge [get_property $port slack_max_$edge] $period
    set hold [get_property $port slack_min_$edge]
    if { [string is double -strict $hold] && ![string match -nocase *inf $hold] } {
      set hold [expr { -$hold }]
    }
    row $table $name hold_$edge $hold 0
    incr rows 2
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {quantity property} {late arrival_max early arrival_min late_slew slew_max early_slew slew_min} {
    foreach edge {rise fall} {
      row $table $name ${quantity}_$edge [get_property $port ${property}_$edge] 0
      incr rows
    }
  }
}
puts $table "#end\t$rows"
close $table
puts "view timing: $side of $level, $rows figures in $::env(TIMING_TABLE)"
