# Clock wires are estimated on M5, where the trees are routed
set_wire_rc -clock -layer M5
