# Memories off the clock net before the tree is built
#
# The tree builder gives macros a tree of their own, which clocks them far
# from the registers. Their clock pins are taken off here and put on leaves of
# the register tree after it is built (post_cts.tcl).

set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_256x32" } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::memory_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Memory clock pins taken off the tree: [llength $::memory_clock_pins]"

# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
