# Setup and hold of a level's inputs at the slews of its view's tables
#
# The view's writer gives an input's setup a slope against the input's slew
# about half that of the layout where the input drives a long wire, so the
# tables are timed again here, on the layout, at each of their index slews,
# in the view's own session.

foreach name {VIEW_POINTS VIEW_FIGURES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "input_tables: $name is not set"
  }
}
set view_label input_tables
source [file join [file dirname [file normalize [info script]]] view_session.tcl]

# A table gives the bare check, so the margins stay with the integrator.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Paths from an input straight to an output are the view's combinational
# arcs, not its checks.
set_false_path -to [all_outputs]

# Inputs under a bound that ignores the clock's latency keep the tables as
# written, since their timing here is the bound's.
set written [file rootname $::env(VIEW_FIGURES)].sdc
write_sdc $written
set stream [open $written]
set bounded [regexp -all -inline {set_max_delay[^\n]*(?:\\\n[^\n]*)*} [read $stream]]
close $stream
set bound_ports {}
foreach statement $bounded {
  foreach {whole name} [regexp -all -inline {get_ports \{([^\}]*)\}} $statement] {
    lappend bound_ports $name
  }
}

# Tables to time
set stream [open $::env(VIEW_POINTS)]
set rows {}
foreach line [split [read $stream] "\n"] {
  if { $line ne "" } {
    lappend rows [split $line "\t"]
  }
}
close $stream
if { [llength $rows] == 0 } {
  error "input_tables: $::env(VIEW_POINTS) lists no table"
}

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
set clock_ports [dict keys $clock_of]

# An input timed against several clocks (scan_en) keeps the tables as
# written, since one input delay here stands for one clock.
set clocks_of {}
foreach row $rows {
  dict lappend clocks_of [lindex $row 0] [lindex $row 1]
}
set data_ports {}
set clock_slews {}
set data_slews {}
foreach row $rows {
  lassign $row pin clock_port check edge row_clock_slews row_data_slews
  if { ![dict exists $clock_of $clock_port] } {
    error "input_tables: $pin is timed against $clock_port, which has no clock"
  }
  if { $pin ni $data_ports } {
    lappend data_ports $pin
    if { [llength [lsort -unique [dict get $clocks_of $pin]]] > 1 } {
      lappend bound_ports $pin
    } elseif { $pin ni $bound_ports } {
      set_input_delay 0 -clock [dict get $clock_of $clock_port] [get_ports $pin]
    }
  }
  lappend clock_slews {*}[split $row_clock_slews ,]
  lappend data_slews {*}[split $row_data_slews ,]
}
set clock_slews [lsort -real -unique $clock_slews]
set data_slews [lsort -real -unique $data_slews]

# Each table point
set figures [open $::env(VIEW_FIGURES) w]
set count 0
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach data_slew $data_slews {
    set_input_transition $data_slew [get_ports $data_ports]
    foreach row $rows {
      lassign $row pin clock_port check edge row_clock_slews row_data_slews
      if { $clock_slew ni [split $row_clock_slews ,] || $data_slew ni [split $row_data_slews ,] } {
        continue
      }
      set value untimed
      if { $pin ni $bound_ports } {
        set port [get_ports $pin]
        if { $check eq "setup_rising" } {
          set slack [get_property $port slack_max_$edge]
          set period [get_property [dict get $clock_of $clock_port] period]
          if { [string is double -strict $slack] && abs($slack) < 1e20 } {
            set value [format %.3f [expr { $period - $slack }]]
          }
        } else {
          set slack [get_property $port slack_min_$edge]
          if { [string is double -strict $slack] && abs($slack) < 1e20 } {
            set value [format %.3f [expr { -$slack }]]
          }
        }
      }
      puts $figures [join [list $pin $clock_port $check $edge $clock_slew $data_slew $value] "\t"]
      incr count
    }
  }
}
puts $figures "#end\t$count"
close $figures
puts "input_tables: $count figures of [llength $data_ports] inputs at [llength $clock_slews] clock and\
  [llength $data_slews] input slews; [llength $bound_ports] inputs under a bound or on several clocks kept as written"
