include = ["signoff/bwm-fast-narrow-lowpower.limits.toml", "signoff/bwm-narrow.outline.toml", "signoff/bwm-common.toml"]
name = "bwm-fast-narrow-lowpower"
design = "build/lowpower/design.json"

# The build names the low-power revision as a variant of its own
[vars]
variant = "fast-narrow-lowpower"

# Release 2.3, the low-power revision: the narrow speed grade's copy with the 2.2 change's RTL and the memory
# clock gates of lowpower/, laid out by the narrow speed grade's floorplan and flow, with the spares of the
# spare rule in the routed layout
[files]
synth = "build/bwm-fast-narrow-lowpower/synth.v"
def = "build/bwm-fast-narrow-lowpower/final.def"
gds = "build/bwm-fast-narrow-lowpower/final.gds"

# Modes, with the copy's constraints at 833.3 ps
[[mode]]
name = "func"
sdc = ["build/lowpower/src/constraints/bwm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lowpower/src/constraints/bwm_shift.sdc"]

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
files = ["build/lowpower/src/tb/bwm_regs_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Empty drains between loaded ones through a wrap, as an extra run of the locked bench
[[extra_bench]]
top = "bwm_tb"
files = ["build/lowpower/src/tb/bwm_tb.sv"]
inc = ["build/lowpower/src/tb"]
plusargs = ["+test=bank_gaps +cases=build/lowpower/src/tests/cases/"]

# The accumulator bank's own bench, the 2.3 bank beside the 2.2 bank, from renamed copies that
# make lowpower-bank-bench-source writes
[[extra_bench]]
top = "bwm_bank_tb"
files = ["build/lowpower/bank_bench/bwm_bank_ref.sv", "build/lowpower/bank_bench/bwm_ram_2p_ref.sv", "lowpower/bwm_bank_tb.sv"]
plusargs = ["+seed=1 +memory=same", "+seed=2 +buckets=short", "+seed=3 +counts=arbitrary", "+seed=4 +buckets=short +counts=arbitrary"]

# The record memories' clocks against their enables, with the record writer alone
[[extra_bench]]
top = "bwm_records_tb"
files = ["lowpower/bwm_records_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Hand-off views, committed beside the layout that they model; the netlist, GDS and parasitics by their digests
[[rebuilt]]
committed = "views/bwm-fast-narrow-lowpower/*.lef"
built = "build/views/bwm-fast-narrow-lowpower/*.lef"

[[rebuilt]]
committed = "views/bwm-fast-narrow-lowpower/*.lib"
built = "build/views/bwm-fast-narrow-lowpower/*.lib"

[[rebuilt]]
committed = "views/bwm-fast-narrow-lowpower/*.sdc"
built = "build/views/bwm-fast-narrow-lowpower/*.sdc"

[[rebuilt]]
committed = "views/bwm-fast-narrow-lowpower/*.csv"
built = "build/views/bwm-fast-narrow-lowpower/*.csv"

[[rebuilt]]
committed = "views/bwm-fast-narrow-lowpower/*.sha256"
built = "build/views/bwm-fast-narrow-lowpower/*.sha256"

[[rebuilt]]
committed = "views/bwm-fast-narrow-lowpower/pin_compare/*.csv"
built = "build/views/bwm-fast-narrow-lowpower/pin_compare/*.csv"

[[rebuilt]]
committed = "views/bwm-fast-narrow-lowpower/pin_compare/*.txt"
built = "build/views/bwm-fast-narrow-lowpower/pin_compare/*.txt"
