include = ["signoff/bwm-fast.limits.toml", "signoff/bwm-base.outline.toml", "signoff/bwm-common.toml"]
name = "bwm-fast"
design = "build/fast/design.json"

# The build names the speed grade as a variant of its own
[vars]
variant = "fast"

# Release 2.0, the 1.2 GHz speed grade: the copy of the 1.1 sources with the speed grade's patches (fast/),
# and its layout in the base outline
[files]
synth = "build/bwm-fast/synth.v"
def = "build/bwm-fast/final.def"
gds = "build/bwm-fast/final.gds"

# Modes, with the copy's constraints at 833.3 ps
[[mode]]
name = "func"
sdc = ["build/fast/src/constraints/bwm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fast/src/constraints/bwm_shift.sdc"]

# Functional ports keep their budgets in shift, 65% of the 833.3 ps core period
[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 0.5416]

[[timing.port]]
name = "over_limit_o*"
modes = ["shift"]
output_ns = [0.0, 0.5416]
