# Release 1.3: the slice's long-wire inputs buffered at their pins, on
# release 1.0's final layout
include = ["signoff/oam_slice.limits.toml", "signoff/oam_slice.common.toml"]
design = "designs/oam_slice.json"

[files]
synth = "build/oam_slice/synth/oam_slice.v"
def = "build/iso/oam_slice/layout/results/asap7/oam_slice/iso/6_final.def"
gds = "build/iso/oam_slice/layout/results/asap7/oam_slice/iso/6_final.gds"

[frozen]
start = "build/oam_slice/layout/results/asap7/oam_slice/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "The ECO only adds a buffer next to the pin of each read input whose wire the views would lump; every cell of release 1.0 keeps its master and place, and no pin moves."

# The ECO's own bounds: 92 read inputs get one buffer each, and each buffer
# splits one net in two. The bounds leave 5% over.
[[goal]]
figure = "cells_added"
max = 96

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 193
