# Release 1.1: the functional ECO of the top on release 1.0's final layout
include = ["signoff/nightjar_oam.limits.toml", "signoff/nightjar_oam.common.toml", "signoff/nightjar_oam.release_1_0.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/nightjar_oam/synth/nightjar_oam.v"
def = "build/eco/nightjar_oam/layout/results/asap7/nightjar_oam/patch/6_final.def"
gds = "build/eco/nightjar_oam/layout/results/asap7/nightjar_oam/patch/6_final.gds"

[frozen]
start = "build/nightjar_oam/layout/results/asap7/nightjar_oam/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_13701_", "_13702_", "output1280"]
reason = "The patched netlist rebuilds the crossing's read enable, whose XOR2 _13701_ and OA211 _13702_ it no longer needs, and drives scan output 32 from the last new flop through a new buffer in place of the port buffer output1280."

# The ECO's own bounds, as the run record derives them: the netlist update
# brings 41 cells and takes 3, and hold repair on sign-off's extraction adds
# one buffer for each of the 58 ends under the 10 ps margin. The bounds leave
# 5% over what the ECO's run took.
[[goal]]
figure = "cells_added"
max = 104

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 209
