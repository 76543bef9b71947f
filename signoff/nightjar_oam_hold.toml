# Release 1.2: hold cells at the top's inputs on release 1.1's final layout,
# timed with the slice's views from sign-off's extraction
include = ["signoff/nightjar_oam.limits.toml", "signoff/nightjar_oam.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/nightjar_oam/synth/nightjar_oam.v"
def = "build/hold/nightjar_oam/layout/results/asap7/nightjar_oam/hold/6_final.def"
gds = "build/hold/nightjar_oam/layout/results/asap7/nightjar_oam/hold/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nightjar_oam_hold.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/nightjar_oam_hold.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "oam_slice"
lef = "build/hold/oam_slice/abstract/oam_slice.lef"
gds = "build/oam_slice/layout/results/asap7/oam_slice/eco/6_final.gds"
lib = { slow = "build/hold/oam_slice/abstract/oam_slice_slow.lib", typical = "build/hold/oam_slice/abstract/oam_slice_typical.lib", fast = "build/hold/oam_slice/abstract/oam_slice_fast.lib" }

[frozen]
start = "build/eco/nightjar_oam/layout/results/asap7/nightjar_oam/patch/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "The ECO only adds a delay cell behind each input that misses the hold margin with an ideal driver; every cell of release 1.1 keeps its master and place."

# The ECO's own bounds, as the run record derives them: 66 inputs lie under
# the 10 ps hold margin at the fast corner with an ideal driver, each gets
# one cell, and each cell splits one net in two. The bounds leave 5% over.
[[goal]]
figure = "cells_added"
max = 69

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
max = 139
