include = ["signoff/bwm-fast-narrow-spares.limits.toml", "signoff/bwm-narrow.outline.toml", "signoff/bwm-common.toml"]
name = "bwm-fast-narrow-spares"
design = "build/fast-narrow/design.json"

# The build names the spare-cell layout as a variant of its own
[vars]
variant = "fast-narrow-spares"

# Release 2.2, the spare-cell layout: the routed 2.1 layout with the spares of spares/ in its free sites, from
# the 2.0 netlist
[files]
synth = "build/bwm-fast-narrow-spares/synth.v"
def = "build/bwm-fast-narrow-spares/final.def"
gds = "build/bwm-fast-narrow-spares/final.gds"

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

# No 2.1 cell moved or removed, with every pin and the outline of the 2.1 layout
[frozen]
start = "build/bwm-fast-narrow/final.def"
keep = ["placement", "pins", "outline"]
reason = "the spares go into the free sites of the routed 2.1 layout"
