# Tuba-TLC sign-off configuration, the specification's 1.0 GHz
# The layout settings shared with the other grade are in signoff/tuba_tlc_common.toml.

include = ["signoff/tuba_tlc.limits.toml", "signoff/tuba_tlc_common.toml"]
design = "design.json"

# Modes
# Each sets the clk_core period that the constraints derive the port
# budgets and the crossing bounds from.
[[mode]]
name = "func"
sdc = ["constraints/tuba_tlc_func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/tuba_tlc_shift_capture.sdc"]
vars = { CLK_CORE_PERIOD_PS = "1000" }
