include = ["signoff/bwm-fast-narrow-spares.limits.toml", "signoff/bwm-narrow.outline.toml", "signoff/bwm-common.toml"]
name = "bwm-fast-narrow-spares"
design = "build/spares/design.json"

# The build names the spare-cell layout as a variant of its own
[vars]
variant = "fast-narrow-spares"

# Release 2.2, the spare-cell layout: the narrow speed grade's copy with the patches of spares/, laid out from
# the 2.0 netlist with the spares created after global placement
[files]
synth = "build/bwm-fast-narrow-spares/synth.v"
def = "build/bwm-fast-narrow-spares/final.def"
gds = "build/bwm-fast-narrow-spares/final.gds"

# Modes, with the copy's constraints at 833.3 ps
[[mode]]
name = "func"
sdc = ["build/spares/src/constraints/bwm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/spares/src/constraints/bwm_shift.sdc"]

# Functional ports keep their budgets in shift, 65% of the 833.3 ps core period
[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 0.5416]

[[timing.port]]
name = "over_limit_o*"
modes = ["shift"]
output_ns = [0.0, 0.5416]
