# Macro placement of the slice

source [file join [file dirname [info script]] geometry.tcl]

# Memories by name: the two banks of a memory differ in their last index.
set memories [dict create]
foreach inst $rams {
  set name [string map {\\ ""} [$inst getName]]
  if { ![regexp {^(.*)\[[0-9]+\]([^\[]*)$} $name -> head tail] } {
    error "Macro $name has no bank index in its name."
  }
  dict lappend memories "$head\[*\]$tail" [list $name $inst]
}
set rx_memory ""
set tx_memory ""
set counters {}
foreach memory [lsort -dictionary [dict keys $memories]] {
  if { [string match *rx_state* $memory] } {
    set rx_memory $memory
  } elseif { [string match *tx_state* $memory] } {
    set tx_memory $memory
  } else {
    lappend counters $memory
  }
}
if { $rx_memory eq "" || $tx_memory eq "" } {
  error "No rx_state or tx_state memory among [dict keys $memories]."
}

# Pair and row of every memory, row 0 at the north edge. tx_state serves the
# control-word round trip from the north pins, and rx_state sits below it on
# the descriptor path towards the command pins in the south.
set slots [dict create $tx_memory [list $centre_pair 0] $rx_memory [list $centre_pair 1]]
set counter_columns {}
for { set pair 0 } { $pair < $pairs } { incr pair } {
  if { $pair != $centre_pair } {
    lappend counter_columns $pair
  }
}
set index 0
foreach memory $counters {
  dict set slots $memory [list [lindex $counter_columns [expr { $index / 3 }]] [expr { $index % 3 }]]
  incr index
}

# Each memory's two banks face each other across a channel, so the bank
# select and the update logic sit between their pins. The west bank is
# mirrored, since every pin is on the macro's west edge (M4). Row heights keep
# the pins on the M4 tracks (0.048 um).
#
# Stacked macros keep a gap of SLICE_STACK_GAP. A macro's lowest pin lies
# 0.048 um above its edge, and a wire into it broke the M4 spacing to the
# obstruction of the macro below when they abutted.
set track_m4 0.048
set stack_pitch [expr { $ram_height + $::env(SLICE_STACK_GAP) }]
set top_y [expr { floor(($core_y1 - $ram_height) / $track_m4) * $track_m4 }]
dict for {memory slot} $slots {
  lassign $slot pair row
  set banks {}
  foreach bank [lsort -dictionary -index 0 [dict get $memories $memory]] {
    lappend banks [lindex $bank 1]
  }
  if { [llength $banks] != 2 } {
    error "Memory $memory has [llength $banks] banks."
  }
  set x [lindex $pair_x $pair]
  set y [expr { $top_y - $row * $stack_pitch }]
  foreach inst $banks orient {MY R0} left [list $x [expr { $x + $ram_width + [lindex $channels $pair] }]] {
    $inst setOrient $orient
    # A mirrored macro's origin is not its lower-left corner, so the location
    # is corrected by the box that the first one gives.
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
    set box [$inst getBBox]
    $inst setLocation \
      [expr { 2 * [ord::microns_to_dbu $left] - [$box xMin] }] \
      [expr { 2 * [ord::microns_to_dbu $y] - [$box yMin] }]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-45s %-3s at %8.3f %8.3f (pair %d, row %d)" [$inst getName] $orient $left $y $pair $row]
  }
}
