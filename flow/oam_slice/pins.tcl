# Pin placement of the slice

source [file join [file dirname [info script]] geometry.tcl]

set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# M5 tracks
set track 0.048
set track_offset 0.012
set pin_size {0.024 0.192}

proc ports_matching { block patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    if { $matched eq "" } {
      error "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places a row of pins centred at x on one edge and records the span it takes.
proc place_pin_row { names centre edge pitch } {
  upvar die_y0 die_y0 die_y1 die_y1 track track track_offset track_offset pin_size pin_size
  upvar placed placed spans spans
  set inset [expr { [lindex $pin_size 1] / 2 }]
  set y [expr { $edge eq "north" ? $die_y1 - $inset : $die_y0 + $inset }]
  set steps [expr { max(1, round($pitch / $track)) }]
  set first [expr { round(($centre - $track_offset) / $track) - ([llength $names] - 1) * $steps / 2 }]
  set x0 [expr { $track_offset + $first * $track }]
  set x1 [expr { $x0 + ([llength $names] - 1) * $steps * $track }]
  foreach span [dict get $spans $edge] {
    lassign $span other0 other1
    if { $x0 <= $other1 + $pitch && $x1 >= $other0 - $pitch } {
      error "Pins [lindex $names 0] to [lindex $names end] overlap another row on the $edge edge."
    }
  }
  dict lappend spans $edge [list $x0 $x1]
  set index 0
  foreach name $names {
    set x [expr { $track_offset + ($first + $index * $steps) * $track }]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    lappend placed $name
    incr index
  }
  puts [format "Pins %-24s to %-24s %s edge, x %.3f to %.3f" [lindex $names 0] [lindex $names end] $edge $x0 $x1]
}

set placed {}
set spans [dict create north {} south {}]
set pitch $::env(SLICE_PIN_PITCH)

# North: descriptors and control words, centred on the centre channel. The
# row may reach over the centre pair, since its wires come down on M5 and M6,
# which the macros leave free.
set north [ports_matching $block {pkt_desc_valid pkt_desc_ready pkt_desc_data* pkt_cwreq_valid pkt_cwreq_ready pkt_cwreq_data* pkt_cwrsp_valid pkt_cwrsp_word*}]
set usable [expr { $channel + 2 * $ram_width }]
set north_pitch $pitch
if { [llength $north] * $north_pitch > $usable } {
  set north_pitch [expr { floor($usable / [llength $north] / $track) * $track }]
}
if { $north_pitch < 2 * $track } {
  error "[llength $north] north pins do not fit over a centre pair of [format %.2f $usable] um."
}
place_pin_row $north [expr { ($centre_x0 + $centre_x1) / 2 }] north $north_pitch

# South: commands and the clock below the centre channel, host requests below
# the west channel, alarms, configuration and events below the east channel.
set west_channel [expr { [lindex $pair_x 0] + $ram_width + [lindex $channels 0] / 2 }]
set east_channel [expr { [lindex $pair_x end] + $ram_width + [lindex $channels end] / 2 }]
set centre [expr { ($centre_x0 + $centre_x1) / 2 }]

set commands [ports_matching $block {rst_pre_n rst_n fr_cmd_valid fr_cmd_ready fr_cmd_data*}]
set middle [expr { [llength $commands] / 2 }]
set south [concat [lrange $commands 0 [expr { $middle - 1 }]] clk [lrange $commands $middle end]]
place_pin_row $south $centre south $pitch

set host [ports_matching $block {host_req_* host_rsp_*}]
place_pin_row $host $west_channel south $pitch

set status [ports_matching $block {alarm_* cfg_* aging_tick* evt_* init_done changed_any}]
place_pin_row $status $east_channel south $pitch

set test [ports_matching $block {scan_en test_mode scan_in* scan_out*}]
place_pin_row $test [expr { ($centre + $east_channel) / 2 }] south $pitch

# Every port is placed by a rule above
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    error "Port [$bterm getName] has no place on the slice edge."
  }
}
