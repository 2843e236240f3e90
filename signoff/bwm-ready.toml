include = ["signoff/bwm.limits.toml", "signoff/bwm-$variant.outline.toml", "signoff/bwm-common.toml", "signoff/bwm-modes.toml"]
name = "bwm-$variant-ready"
design = "build/ready-eco/design.json"

[vars]
variant = "base"

# Release 2.7 in the 1.1 function: the repaired RTL, its synthesis for the equivalence check, and the ECO's layout
[files]
synth = "build/bwm-ready-eco/synth.v"
def = "build/bwm-$variant-ready/final.def"
gds = "build/bwm-$variant-ready/final.gds"

# The ECO starts from the routed 1.1 layout. The netlist changes with the function, so only the ports, pins,
# outline, the placement of every start cell and the clock tree are kept.
[frozen]
start = "build/bwm-$variant-eco/final.def"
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
committed = "views/bwm-$variant-ready/*.lef"
built = "build/views/bwm-$variant-ready/*.lef"

[[rebuilt]]
committed = "views/bwm-$variant-ready/*.lib"
built = "build/views/bwm-$variant-ready/*.lib"

[[rebuilt]]
committed = "views/bwm-$variant-ready/*.sdc"
built = "build/views/bwm-$variant-ready/*.sdc"

[[rebuilt]]
committed = "views/bwm-$variant-ready/*.csv"
built = "build/views/bwm-$variant-ready/*.csv"

[[rebuilt]]
committed = "views/bwm-$variant-ready/*.sha256"
built = "build/views/bwm-$variant-ready/*.sha256"

[[rebuilt]]
committed = "views/bwm-$variant-ready/pin_compare/*.csv"
built = "build/views/bwm-$variant-ready/pin_compare/*.csv"

[[rebuilt]]
committed = "views/bwm-$variant-ready/pin_compare/*.txt"
built = "build/views/bwm-$variant-ready/pin_compare/*.txt"
