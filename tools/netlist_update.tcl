# The router's own netlist update, sourced by the functional ECO

# The routed design takes on the new netlist: registers pair by name, cells
# that still serve keep their places and wires, and new cells are placed
# next to their pins and globally routed. Repair is left to the ECO script.
proc take_netlist { top netlist } {
  update_layout -top $top -skip_repair $netlist
}
