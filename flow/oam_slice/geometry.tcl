# Macro columns and channels of the slice, from the core and the macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set ram_master [[ord::get_db] findMaster fakeram7_256x32]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]

# Memories: rx_state, tx_state and one per counter, two banks each
set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x32" } {
    lappend rams $inst
  }
}
set counter_memories [expr { [llength $rams] / 2 - 2 }]
if { [llength $rams] % 2 != 0 || $counter_memories < 1 } {
  error "Expected rx_state, tx_state and counter memories of two banks, found [llength $rams] macros."
}

# Three pairs of columns for six counters: the counters fill pairs of up to
# three rows, with the state pair in the middle.
set counter_pairs [expr { ($counter_memories + 2) / 3 }]
set pairs [expr { $counter_pairs + 1 }]
set centre_pair [expr { $counter_pairs / 2 }]

# Side channels, and the centre one wider by SLICE_CENTRE_WIDENING
set widening $::env(SLICE_CENTRE_WIDENING)
set side_channel [expr { ($core_x1 - $core_x0 - 2 * $pairs * $ram_width - $widening) / $pairs }]
if { $side_channel < $::env(SLICE_CHANNEL_MIN) } {
  error "Side channel of [format %.2f $side_channel] um is below $::env(SLICE_CHANNEL_MIN) um; the core is too narrow."
}

# Channel width and west edge of every pair, and the centre channel
set channels {}
set pair_x {}
set x $core_x0
for { set pair 0 } { $pair < $pairs } { incr pair } {
  set width [expr { $pair == $centre_pair ? $side_channel + $widening : $side_channel }]
  lappend channels $width
  lappend pair_x $x
  set x [expr { $x + 2 * $ram_width + $width }]
}
set channel [lindex $channels $centre_pair]
set centre_x0 [expr { [lindex $pair_x $centre_pair] + $ram_width }]
set centre_x1 [expr { $centre_x0 + $channel }]
