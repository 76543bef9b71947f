include = ["signoff/oam_slice.limits.toml", "signoff/oam_slice.common.toml"]
design = "designs/oam_slice.json"

[files]
synth = "build/oam_slice/synth/oam_slice.v"
def = "build/oam_slice/layout/results/asap7/oam_slice/eco/6_final.def"
gds = "build/oam_slice/layout/results/asap7/oam_slice/eco/6_final.gds"
