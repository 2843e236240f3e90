include = ["signoff/bwm-fast-narrow.limits.toml", "signoff/bwm-narrow.outline.toml", "signoff/bwm-common.toml"]
name = "bwm-fast-narrow"
design = "build/fast-narrow/design.json"

# The build names the speed grade as a variant of its own
[vars]
variant = "fast-narrow"

# Release 2.1, the 1.2 GHz speed grade in the narrow outline: the speed grade's copy with the patches of
# fast-narrow/, and its layout in the narrow outline of release 1.1, from the 2.0 netlist
[files]
synth = "build/bwm-fast-narrow/synth.v"
def = "build/bwm-fast-narrow/final.def"
gds = "build/bwm-fast-narrow/final.gds"

# Modes, with the copy's constraints at 833.3 ps
[[mode]]
name = "func"
sdc = ["build/fast-narrow/src/constraints/bwm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fast-narrow/src/constraints/bwm_shift.sdc"]

# Functional ports keep their budgets in shift, 65% of the 833.3 ps core period
[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 0.5416]

[[timing.port]]
name = "over_limit_o*"
modes = ["shift"]
output_ns = [0.0, 0.5416]
