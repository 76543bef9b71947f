# Constraints and slice views of release 1.0 and of its functional ECO

[[mode]]
name = "func"
sdc = ["constraints/nightjar_oam.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/nightjar_oam.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "oam_slice"
lef = "build/oam_slice/abstract/oam_slice.lef"
gds = "build/oam_slice/layout/results/asap7/oam_slice/eco/6_final.gds"
lib = { slow = "build/oam_slice/abstract/oam_slice_slow.lib", typical = "build/oam_slice/abstract/oam_slice_typical.lib", fast = "build/oam_slice/abstract/oam_slice_fast.lib" }
