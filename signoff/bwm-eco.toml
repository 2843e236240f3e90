include = ["signoff/bwm.limits.toml", "signoff/bwm-$variant.outline.toml", "signoff/bwm-common.toml", "signoff/bwm-modes.toml"]
name = "bwm-$variant-eco"
design = "build/eco/design.json"

[vars]
variant = "base"

# Release 1.1: the patched RTL, its synthesis for the equivalence check, and the ECO's layout
[files]
synth = "build/bwm-eco/synth.v"
def = "build/bwm-$variant-eco/final.def"
gds = "build/bwm-$variant-eco/final.gds"

# The ECO starts from the revision's routed 1.0 layout. The netlist, its logic and the base layers can't be
# kept, since the function changes and new cells and wires are added.
[frozen]
start = "build/bwm-$variant/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.over_limit_*", "u_regs.u_gate_over_limit_*", "clkbuf_eco_*"]
reason = "the new registers, their clock gates and the gates' clock buffers join the 1.0 clock tree as new sinks"

# No 1.0 cell moved or removed, and the additions within the specification's bounds
[[goal]]
figure = "cells_added"
max = 600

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
max = 1000

# Hand-off views, committed beside the layout that they model; the netlist, GDS and parasitics by their digests
[[rebuilt]]
committed = "views/bwm-$variant-eco/*.lef"
built = "build/views/bwm-$variant-eco/*.lef"

[[rebuilt]]
committed = "views/bwm-$variant-eco/*.lib"
built = "build/views/bwm-$variant-eco/*.lib"

[[rebuilt]]
committed = "views/bwm-$variant-eco/*.sdc"
built = "build/views/bwm-$variant-eco/*.sdc"

[[rebuilt]]
committed = "views/bwm-$variant-eco/*.csv"
built = "build/views/bwm-$variant-eco/*.csv"

[[rebuilt]]
committed = "views/bwm-$variant-eco/*.sha256"
built = "build/views/bwm-$variant-eco/*.sha256"

[[rebuilt]]
committed = "views/bwm-$variant-eco/pin_compare/*.csv"
built = "build/views/bwm-$variant-eco/pin_compare/*.csv"

[[rebuilt]]
committed = "views/bwm-$variant-eco/pin_compare/*.txt"
built = "build/views/bwm-$variant-eco/pin_compare/*.txt"
