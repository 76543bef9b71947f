# Timing repair against the trees
#
# The SDC is read again once the trees stand, so that the port budgets count
# from the registers' mean clock arrival. It keeps its own variables at global
# level.

set ::clock_tree_built 1
uplevel #0 [list source $::env(TIMING_SDC)]
estimate_parasitics -placement

# axi_clk delayed to clk
#
# The clk registers of the top are balanced to the slices' own insertion
# delay, so they see the edge about 250 ps after the slices' clock pins.
# axi_clk is clk divided outside the block, and its registers exchange data
# with clk's at the bridge, so its tree gets a chain of buffers at its root.
# The chain scales with the corner unlike clk's tree, so it is sized at the
# fast corner, where hold binds: at the bridge's registers, axi_clk's mean
# earliest arrival is brought as near to clk's as a buffer allows. The slow
# corner then has axi_clk later, where the crossings into clk have setup to
# spare.

set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_net [[$block findBTerm axi_clk] getNet]
set root_loads [$port_net getITerms]
lassign [[lindex $root_loads 0] getAvgXY] found root_x root_y

proc chain_gap {} {
  set arrivals [dict create clk {} axi_clk {}]
  foreach pin [get_pins u_host_bridge.*/CLK] {
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if { [dict exists $arrivals $name] } {
        dict lappend arrivals $name [get_property $pin arrival_min_rise]
      }
    }
  }
  dict for {name times} $arrivals {
    if { [llength $times] == 0 } {
      error "No register of the bridge is clocked by $name."
    }
    set mean($name) [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  }
  expr { $mean(clk) - $mean(axi_clk) }
}

set chain {}
set gap [chain_gap]
set step 0.0
puts [format "axi_clk arrives %.1f ps before clk at the bridge, fast corner" $gap]
# A buffer is added while it brings the gap nearer to zero.
while { $gap > $step / 2 && [llength $chain] < 60 } {
  set index [llength $chain]
  set buffer [odb::dbInst_create $block $chain_master clkbuf_axi_delay_$index]
  set net [odb::dbNet_create $block clknet_axi_delay_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr { int($root_x) }] [expr { int($root_y) }]
  $buffer setPlacementStatus PLACED
  # The new buffer goes between the port and the chain so far
  set first_net [expr { $index == 0 ? $port_net : [[[lindex $chain end] findITerm A] getNet] }]
  foreach iterm [$first_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $first_net
  [$buffer findITerm Y] connect $net
  lappend chain $buffer
  estimate_parasitics -placement
  set step [expr { $gap - [chain_gap] }]
  set gap [expr { $gap - $step }]
}
puts [format "axi_clk chain of %d buffers, %.1f ps left at the bridge, fast corner; mean arrivals %.1f ps apart at the slow corner" \
  [llength $chain] $gap [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow] }]]
global_connect
detailed_placement
if { [llength $chain] > 0 } {
  set_dont_touch [get_cells clkbuf_axi_delay_*]
}

source [file join $::env(FLOW_DIR) scan order_by_leaf.tcl]
estimate_parasitics -placement
report_clock_skew -digits 3
# The tools' make include gives the hold repair's own options.
repair_timing_helper {*}[expr { [info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {} }]
detailed_placement
check_placement -verbose

set report_stage 4_cts
source [file join $::env(FLOW_DIR) oam_slice report_paths.tcl]
