# Integration SDC of one level, mode and corner
#
# The block's SDC sets its port budgets against a -reference_pin, a register
# whose clock arrives at the mean of the tree. A chip that times the block by
# its Liberty view has no such register, only the block's clock port, so the
# delays are moved onto the port's clock here. The reference register's clock
# arrival at this corner, early and late as the block's own timing took it, is
# added to every input delay and taken off every output delay:
#
#   input  -max  budget + late arrival     input  -min  budget + early arrival
#   output -max  budget - early arrival    output -min  budget - late arrival
#
# The arrivals differ from corner to corner, so each corner gets its own file.
# Inputs then time exactly as in the block's sign-off. Outputs time worse by
# the common clock path that the block shares with the reference register
# (clock reconvergence pessimism), which the port's clock cannot credit. The
# worst slack of every port under the block's own SDC is written beside the
# file, so that a fresh session can compare it with the new one.

foreach name {VIEW_LEVEL VIEW_CORNER VIEW_MODE VIEW_LIBS VIEW_ODB VIEW_SPEF VIEW_SDC VIEW_OUT VIEW_SLACK} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "block_sdc: $name is not set"
  }
}

# Layout and parasitics
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The block's constraints against its built tree
set ::env(SDC_MODE) $::env(VIEW_MODE)
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# A level whose inputs are driven only by cells that it knows states that
# driver. The clock port stays without one, as in the timing views.
set driver [expr { [info exists ::env(VIEW_DRIVER)] ? $::env(VIEW_DRIVER) : "" }]
if { $driver ne "" } {
  set_driving_cell -lib_cell $driver -pin Y [all_inputs -no_clocks]
}

set written $::env(VIEW_OUT).written
write_sdc $written
set stream [open $written]
set lines [split [read $stream] "\n"]
close $stream
file delete $written

# Bounds on inputs that ignore the clock's latency
# A Liberty view counts the clock tree into the arc of each input, so a
# bound that ignores the latency would read the input later than the layout
# lets it arrive. With VIEW_LATENCY_BOUNDS set, each such bound from a port
# counts the latency instead, less the latest clock arrival among the
# registers that the port reaches, and so holds in a view as in the layout.
proc latency_bound { value ports } {
  set lines {}
  foreach port $ports {
    set latest ""
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
                        -endpoint_path_count 1] {
      set clock_pin [get_pins -quiet [file dirname [get_full_name [$path_end pin]]]/CLK]
      if { [llength $clock_pin] != 1 } {
        error "block_sdc: the bound from $port ends at [get_full_name [$path_end pin]], not at a register's data pin"
      }
      set arrival [get_property $clock_pin arrival_max_rise]
      if { $latest eq "" || $arrival > $latest } {
        set latest $arrival
      }
    }
    if { $latest eq "" } {
      error "block_sdc: no path from $port under its bound"
    }
    lappend lines [format "set_max_delay %.4f -from \[get_ports {%s}\]" [expr { $value - $latest }] $port]
  }
  return $lines
}

if { [info exists ::env(VIEW_LATENCY_BOUNDS)] && $::env(VIEW_LATENCY_BOUNDS) ne "" } {
  set joined {}
  set statement ""
  foreach line $lines {
    if { [string index $line end] eq "\\" } {
      append statement [string range $line 0 end-1] " "
      continue
    }
    lappend joined "$statement$line"
    set statement ""
  }
  set lines {}
  foreach line $joined {
    set line [regsub -all {\s+} $line " "]
    if { [regexp {^set_max_delay -ignore_clock_latency -from (.*) ([-0-9.e]+)$} $line -> from value]
         && [regexp {^(\[list )?(\[get_ports \{[^\}]*\}\] ?)+\]?$} $from] } {
      set ports [regexp -all -inline {[^\{\}]+(?=\}\])} $from]
      lappend lines {*}[latency_bound $value $ports]
      continue
    }
    lappend lines $line
  }
}

# Delays moved onto the port's clock
if { [sta::unit_scale time] != 1e-12 } {
  error "block_sdc: the session's time unit is [sta::unit_scale time] s, not 1 ps"
}
set moved 0
set body {}
array set reference {}
foreach line $lines {
  if { [regexp {^# (generated-by|libraries):} $line] } {
    continue
  }
  if { ![regexp {^set_(input|output)_delay ([-0-9.e]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
         $line -> direction value head pin tail] } {
    lappend body $line
    continue
  }
  if { ![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $head -> clock] } {
    error "block_sdc: no clock in: $line"
  }
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    error "block_sdc: reference pin $pin has no clock arrival"
  }
  set reference($clock) [list $pin $early $late]
  set side [expr { [string match {*-max*} $head] ? "max" : "min" }]
  if { $direction eq "input" } {
    set shift [expr { $side eq "max" ? $late : $early }]
  } else {
    set shift [expr { $side eq "max" ? -$early : -$late }]
  }
  lappend body [format "set_%s_delay %.4f %s %s" $direction [expr { $value + $shift }] $head $tail]
  incr moved
}
if { $moved == 0 } {
  error "block_sdc: the SDC of mode $::env(VIEW_MODE) sets no delay against a reference pin"
}

set out [open $::env(VIEW_OUT) w]
puts $out "# $::env(VIEW_LEVEL), mode $::env(VIEW_MODE), corner $::env(VIEW_CORNER), in ps and fF"
if { $driver ne "" } {
  puts $out "# Generated by flow/views/block_sdc.tcl from [file tail $::env(VIEW_SDC)], every input but the clock driven by $driver."
} else {
  puts $out "# Generated by flow/views/block_sdc.tcl from [file tail $::env(VIEW_SDC)], without the driving cell."
}
puts $out "# The reason for every exception below is given in that file."
puts $out "# Port delays count from the clock at the block's clock port. Each adds the"
puts $out "# clock arrival at the register that the block's own SDC referred it to:"
foreach clock [lsort [array names reference]] {
  lassign $reference($clock) pin early late
  puts $out [format "#   %s: %s, early %.2f, late %.2f" $clock $pin $early $late]
}
puts $out [join $body "\n"]
close $out

# Worst slack of every constrained port under the block's own SDC
set table [open $::env(VIEW_SLACK) w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $table [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $table

puts "block_sdc: $::env(VIEW_LEVEL) $::env(VIEW_MODE) $::env(VIEW_CORNER): $moved port delays moved onto the port's clock"
