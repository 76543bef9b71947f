# Slices, channels and pins of the top

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Slices west to east, in orientation R0, above the south strip
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "oam_slice" } {
    lappend slices [list [$inst getName] $inst]
  }
}
if { [llength $slices] != 8 } {
  error "Expected 8 slices, found [llength $slices]."
}
set x [expr { $die_x0 + $::env(TOP_COLUMN) }]
set y [expr { $die_y0 + $::env(TOP_STRIP) }]
set previous_x1 ""
foreach entry [lsort -dictionary -index 0 $slices] {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  puts [format "Slice %-9s at %8.3f %7.3f" [$inst getName] $x $y]

  # The channels between slices get no rows, since the tap insertion drops
  # pieces under 14 um, so the top places nothing there.
  if { $previous_x1 ne "" && $x - $previous_x1 > 12.0 } {
    error "Channel west of [$inst getName] is [expr { $x - $previous_x1 }] um, over 12 um."
  }
  set previous_x1 [expr { $x + $width }]
  set x [expr { $x + $width + $::env(TOP_CHANNEL) }]
}
if { $previous_x1 > $die_x1 } {
  error "The slices end at $previous_x1 um, beyond the die."
}

# Pins
# North and south edges on M5, west edge on M4, each on its tracks.
set pin_length 0.192
set placed {}
set used [dict create north {} south {} west {}]

proc place_top_pin { name edge position } {
  upvar die_x0 die_x0 die_y0 die_y0 die_y1 die_y1 pin_length pin_length placed placed used used
  set inset [expr { $pin_length / 2 }]
  if { $edge eq "west" } {
    set track [expr { round(($position - 0.012) / 0.048) }]
    set location [list [expr { $die_x0 + $inset }] [expr { 0.012 + $track * 0.048 }]]
    set layer M4
    set size [list $pin_length 0.024]
  } else {
    set track [expr { round(($position - 0.012) / 0.048) }]
    set y [expr { $edge eq "north" ? $die_y1 - $inset : $die_y0 + $inset }]
    set location [list [expr { 0.012 + $track * 0.048 }] $y]
    set layer M5
    set size [list 0.024 $pin_length]
  }
  foreach taken [dict get $used $edge] {
    if { abs($taken - $track) < 2 } {
      error "Pin $name lands on a taken track of the $edge edge."
    }
  }
  dict lappend used $edge $track
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend placed $name
}

proc place_top_row { block patterns edge centre pitch } {
  upvar placed placed
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] && [lsearch -exact $placed [$bterm getName]] < 0 } {
        lappend matched [$bterm getName]
      }
    }
    if { $matched eq "" } {
      error "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  set start [expr { $centre - ([llength $names] - 1) * $pitch / 2 }]
  set index 0
  foreach name $names {
    uplevel 1 [list place_top_pin $name $edge [expr { $start + $index * $pitch }]]
    incr index
  }
  puts [format "Pins %-24s to %-24s %s edge, centred at %.3f" [lindex $names 0] [lindex $names end] $edge $centre]
}

# A port wired to one slice pin alone stands straight above or below it:
# descriptors, control words, commands and the slices' scan chains.
set aligned 0
set aligned_scan 0
foreach bterm [$block getBTerms] {
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] ne "oam_slice" } {
    continue
  }
  set box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set pin_y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set inst_box [$inst getBBox]
  set edge [expr { $pin_y > [ord::dbu_to_microns [expr { ([$inst_box yMin] + [$inst_box yMax]) / 2 }]] ? "north" : "south" }]
  place_top_pin [$bterm getName] $edge $pin_x
  incr aligned
  if { [string match scan_* [$bterm getName]] } {
    incr aligned_scan
  }
}
puts "Pins aligned with slice pins: $aligned"

# West edge: the host interface, centred on the west column
set pitch $::env(TOP_PIN_PITCH)
place_top_row $block {s_axi_* axi_clk axi_rst_n irq} west [expr { ($die_y0 + $die_y1) / 2 }] $pitch

# South-west: framer alarms, their clock and reset, then the top's own chains
set port_names [lmap bterm [$block getBTerms] { $bterm getName }]
set alarm_count [expr { [llength [lsearch -all -glob $port_names fr_alarm_*]] + 2 }]
set alarm_start [expr { $die_x0 + 2.0 }]
place_top_row $block {fr_alarm_* alarm_clk alarm_rst_n} south \
  [expr { $alarm_start + ($alarm_count - 1) * $pitch / 2 }] $pitch
set chain_start [expr { $alarm_start + $alarm_count * $pitch + 2.0 }]
set chain_count [expr { [llength [lsearch -all -glob $port_names scan_in*]] * 2 - $aligned_scan }]
place_top_row $block {scan_in* scan_out*} south \
  [expr { $chain_start + ($chain_count - 1) * $pitch / 2 }] $pitch

# South middle: the core clock and reset, with the test controls, which reach
# every slice
place_top_row $block {scan_en test_mode rst_n clk} south [expr { ($die_x0 + $die_x1) / 2 }] $pitch

foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    error "Port [$bterm getName] has no place on the top's edge."
  }
}
