# Tuba-TLC release 1.4 sign-off configuration, the specification's 1.0 GHz
# The settings shared with the other grade are in signoff/tuba_tlc_eco14_common.toml.

include = ["signoff/tuba_tlc.limits.toml", "signoff/tuba_tlc_eco14_common.toml"]
design = "build/eco14/design.json"

# Modes
# The shift mode leaves scan_en free, so that the gates' test enables and
# the capture paths are timed.
[[mode]]
name = "func"
sdc = ["constraints/tuba_tlc_func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/tuba_tlc_shift_capture.sdc"]
vars = { CLK_CORE_PERIOD_PS = "1000" }
