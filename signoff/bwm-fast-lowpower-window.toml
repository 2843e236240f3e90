include = ["signoff/bwm-fast-lowpower.limits.toml", "signoff/bwm-base.outline.toml", "signoff/bwm-common.toml"]
name = "bwm-fast-lowpower-window"
design = "build/lowpower/design.json"

# The build names the base revision as a variant of its own
[vars]
variant = "fast-lowpower"

# Release 2.4, the base revision of release 2.3: the 2.3 RTL and netlist, laid out in the base outline with the
# base pins of release 2.0 from the copy in build/lowpower-base, with the spares of the derived spare rule
[files]
synth = "build/bwm-fast-lowpower/synth.v"
def = "build/bwm-fast-lowpower/final.def"
gds = "build/bwm-fast-lowpower/final.gds"

# Power on the traffic window of the workload run alone, as for release 2.3: from the drive of the first tap
# record (bench edge 1644 + 0.1 ns) to the drop of the last one (edge 6203 + 0.1 ns), at the bench's 834 ps
# core period
[power]
from_ns = 1427.491
to_ns = 5229.697

# Modes, with the 2.3 constraints at 833.3 ps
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
