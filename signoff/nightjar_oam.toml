include = ["signoff/nightjar_oam.limits.toml", "signoff/nightjar_oam.common.toml", "signoff/nightjar_oam.release_1_0.toml"]
design = "design.json"

[files]
synth = "build/nightjar_oam/synth/nightjar_oam.v"
def = "build/nightjar_oam/layout/results/asap7/nightjar_oam/eco/6_final.def"
gds = "build/nightjar_oam/layout/results/asap7/nightjar_oam/eco/6_final.gds"
