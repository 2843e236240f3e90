include = ["signoff/bwm.limits.toml", "signoff/bwm-$variant.outline.toml", "signoff/bwm-common.toml"]
name = "bwm-$variant-eco"
design = "build/eco/design.json"

[vars]
variant = "base"

# Release 1.1: the patched RTL, its synthesis for the equivalence check, and the ECO's layout
[files]
synth = "build/bwm-eco/synth.v"
def = "build/bwm-$variant-eco/final.def"
gds = "build/bwm-$variant-eco/final.gds"

# The ECO starts from the revision's routed 1.0 layout
[frozen]
start = "build/bwm-$variant/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "filler cells are removed where the new cells go and placed again after them"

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
figure = "nets_rerouted"
max = 1000
