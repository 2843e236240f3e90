include = ["signoff/bwm-fast-lowpower.limits.toml", "signoff/bwm-base.outline.toml", "signoff/bwm-common.toml"]
name = "bwm-fast-lowpower-ready"
design = "build/ready-lowpower/design.json"

# The build names the base revision as a variant of its own
[vars]
variant = "fast-lowpower-ready"

# Release 2.7 in the 2.4 layout: the 2.4 function with the AXI ready repair, as an ECO on the routed 2.4
# layout; the repaired 2.3 netlist is the reference of both
[files]
synth = "build/bwm-fast-narrow-lowpower-ready/synth.v"
def = "build/bwm-fast-lowpower-ready/final.def"
gds = "build/bwm-fast-lowpower-ready/final.gds"

# Modes, with the 2.3 constraints at 833.3 ps
[[mode]]
name = "func"
sdc = ["build/ready-lowpower/src/constraints/bwm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/ready-lowpower/src/constraints/bwm_shift.sdc"]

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
files = ["build/ready-lowpower/src/tb/bwm_regs_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Empty drains between loaded ones through a wrap, as an extra run of the locked bench
[[extra_bench]]
top = "bwm_tb"
files = ["build/ready-lowpower/src/tb/bwm_tb.sv"]
inc = ["build/ready-lowpower/src/tb"]
plusargs = ["+test=bank_gaps +cases=build/ready-lowpower/src/tests/cases/"]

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

# Gating faults that no port shows, each caught by the bank bench or the record bench. The sign-off bench check
# runs only the design's own bench, so each fault runs its bench's make target as an own test. The sign-off copy
# points the source trees' build links at the copy by absolute paths, which the source step refuses, so each
# build first puts the narrow speed grade's link back to ../.. before the 2.3 tree is copied from it.

# Bank read gate enable stuck at 1
[[fault]]
name = "bank_read_gate_stuck"
patch = "tests/faults/bank_read_gate_stuck.patch"
build = "ln -sfn ../.. build/fast-narrow/src/build && make lowpower-source lowpower-bank-bench-source"
command = "make lowpower-bank-bench"
says = "BENCH FAIL: read clock 1 with 1 edges after the clock edge, the rule says gated"
release = true

# Bank write gate enable stuck at 1
[[fault]]
name = "bank_write_gate_stuck"
patch = "tests/faults/bank_write_gate_stuck.patch"
build = "ln -sfn ../.. build/fast-narrow/src/build && make lowpower-source lowpower-bank-bench-source"
command = "make lowpower-bank-bench"
says = "BENCH FAIL: write clock 1 with 1 edges after the clock edge, the rule says gated"
release = true

# Forward word loaded by a skipped drain
[[fault]]
name = "bank_skipped_drain_forward"
patch = "tests/faults/bank_skipped_drain_forward.patch"
build = "ln -sfn ../.. build/fast-narrow/src/build && make lowpower-source lowpower-bank-bench-source"
command = "make lowpower-bank-bench"
says = "in the 2.3 bank and"
release = true

# Bank read gate without its reset term
[[fault]]
name = "bank_read_gate_reset"
patch = "tests/faults/bank_read_gate_reset.patch"
build = "ln -sfn ../.. build/fast-narrow/src/build && make lowpower-source lowpower-bank-bench-source"
command = "make lowpower-bank-bench"
says = "BENCH FAIL: read clock x with 1 edges after the clock edge, the rule says open"
release = true

# Sums record memory ungated
[[fault]]
name = "records_sums_gate_stuck"
patch = "tests/faults/records_sums_gate_stuck.patch"
build = "ln -sfn ../.. build/fast-narrow/src/build && make lowpower-source"
command = "make lowpower-records-bench"
says = "BENCH FAIL: sums memory clock 1 with 1 edges after the clock edge, ce_in and reset say gated"
release = true

# The ECO starts from the routed 2.4 layout. The netlist changes with the function, so only the ports, pins,
# outline, the placement of every start cell and the clock tree are kept.
[frozen]
start = "build/bwm-fast-lowpower/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_axi.u_core_reset_latch"]
reason = "the new latch joins the clk_axi tree as a new sink"

# One latch and nine gates with their repair, no start cell moved, removed or resized
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# The ready gate's latch
[[allow]]
what = "latch"
names = ["u_axi.u_core_reset_latch"]
reason = "the latch holds the synchronized core reset while clk_axi is low, so that a reset asserted at the core edge between two clk_axi edges reaches the ready outputs at the next clk_axi edge"

# Hand-off views, committed beside the layout that they model; the netlist, GDS and parasitics by their digests
[[rebuilt]]
committed = "views/bwm-fast-lowpower-ready/*.lef"
built = "build/views/bwm-fast-lowpower-ready/*.lef"

[[rebuilt]]
committed = "views/bwm-fast-lowpower-ready/*.lib"
built = "build/views/bwm-fast-lowpower-ready/*.lib"

[[rebuilt]]
committed = "views/bwm-fast-lowpower-ready/*.sdc"
built = "build/views/bwm-fast-lowpower-ready/*.sdc"

[[rebuilt]]
committed = "views/bwm-fast-lowpower-ready/*.csv"
built = "build/views/bwm-fast-lowpower-ready/*.csv"

[[rebuilt]]
committed = "views/bwm-fast-lowpower-ready/*.sha256"
built = "build/views/bwm-fast-lowpower-ready/*.sha256"

[[rebuilt]]
committed = "views/bwm-fast-lowpower-ready/pin_compare/*.csv"
built = "build/views/bwm-fast-lowpower-ready/pin_compare/*.csv"

[[rebuilt]]
committed = "views/bwm-fast-lowpower-ready/pin_compare/*.txt"
built = "build/views/bwm-fast-lowpower-ready/pin_compare/*.txt"
