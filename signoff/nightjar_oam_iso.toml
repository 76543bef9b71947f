# Release 1.3: release 1.2's top on the isolated slices, with the slice's
# abstract, views and GDS of release 1.3
include = ["signoff/nightjar_oam.limits.toml", "signoff/nightjar_oam.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/nightjar_oam/synth/nightjar_oam.v"
def = "build/iso/nightjar_oam/layout/results/asap7/nightjar_oam/iso/6_final.def"
gds = "build/iso/nightjar_oam/layout/results/asap7/nightjar_oam/iso/6_final.gds"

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
lef = "build/iso/oam_slice/abstract/oam_slice.lef"
gds = "build/iso/oam_slice/layout/results/asap7/oam_slice/iso/6_final.gds"
lib = { slow = "build/iso/oam_slice/abstract/oam_slice_slow.lib", typical = "build/iso/oam_slice/abstract/oam_slice_typical.lib", fast = "build/iso/oam_slice/abstract/oam_slice_fast.lib" }

[frozen]
start = "build/hold/nightjar_oam/layout/results/asap7/nightjar_oam/hold/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "The top's layout is release 1.2's. Only the slices' abstract, views and GDS are new, with no pin moved."

# No slice input falls under the 10 ps hold margin on the new views (run
# record of the isolation), so the top adds, removes, resizes, moves and
# reroutes nothing.
[[goal]]
figure = "cells_added"
max = 0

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
max = 0
