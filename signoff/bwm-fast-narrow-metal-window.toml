include = ["signoff/bwm-fast-narrow-metal.limits.toml", "signoff/bwm-narrow.outline.toml", "signoff/bwm-common.toml"]
name = "bwm-fast-narrow-metal-window"
design = "build/metal/design.json"

# The build names the metal-only change as a variant of its own
[vars]
variant = "fast-narrow-metal"

# Release 2.2, the metal-only change: the changed RTL of metal/, its synthesis as the reference netlist, and
# the spare-cell layout with the change mapped onto its spares
[files]
synth = "build/bwm-fast-narrow-metal/synth.v"
def = "build/bwm-fast-narrow-metal/final.def"
gds = "build/bwm-fast-narrow-metal/final.gds"

# Every base layer as in the spare-cell layout, with its pins and outline
[frozen]
start = "build/bwm-fast-narrow-spares/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: the logic changes on spare cells that the spare-cell layout already holds"

# Power on the traffic window of the workload run alone: from the drive of the first tap record (bench edge
# 1644 + 0.1 ns) to the drop of the last one (edge 6203 + 0.1 ns), at the bench's 834 ps core period
[power]
from_ns = 1427.491
to_ns = 5229.697

# Modes, with the copy's constraints at 833.3 ps
[[mode]]
name = "func"
sdc = ["build/metal/src/constraints/bwm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/metal/src/constraints/bwm_shift.sdc"]

# Functional ports keep their budgets in shift, 65% of the 833.3 ps core period
[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 0.5416]

[[timing.port]]
name = "over_limit_o*"
modes = ["shift"]
output_ns = [0.0, 0.5416]

# The status register's own bench, where a set and a clear meet at an exact edge
[[extra_bench]]
top = "bwm_regs_tb"
files = ["build/metal/src/tb/bwm_regs_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
