# Modes of releases 1.0 and 1.1 at 1.06 GHz, and the port budgets that follow the core period
[[mode]]
name = "func"
sdc = ["constraints/bwm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwm_shift.sdc"]

# Functional ports keep their budgets in shift, 65% of the 943.4 ps core period
[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 0.6132]

[[timing.port]]
name = "over_limit_o*"
modes = ["shift"]
output_ns = [0.0, 0.6132]

