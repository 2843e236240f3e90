include = ["signoff/bwm.limits.toml", "signoff/bwm-$variant.outline.toml", "signoff/bwm-common.toml", "signoff/bwm-modes.toml"]
name = "bwm-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/bwm-$variant/synth.v"
def = "build/bwm-$variant/final.def"
gds = "build/bwm-$variant/final.gds"
