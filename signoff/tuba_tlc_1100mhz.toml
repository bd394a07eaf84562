# Tuba-TLC sign-off configuration, the 1.1 GHz speed grade
# The layout settings shared with the other grade are in signoff/tuba_tlc_common.toml.

include = ["signoff/tuba_tlc_1100mhz.limits.toml", "signoff/tuba_tlc_common.toml"]
design = "design_1100mhz.json"

# The design file of the grade differs from design.json only in the clk_core
# period and target of 0.909 ns, at which sign-off runs the bench and the
# power workload. scripts/grade_design.py writes it from design.json.

# Modes
# Each sets the clk_core period that the constraints derive the port
# budgets and the crossing bounds from.
[[mode]]
name = "func"
sdc = ["constraints/tuba_tlc_func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/tuba_tlc_shift_capture.sdc"]
vars = { CLK_CORE_PERIOD_PS = "909" }
