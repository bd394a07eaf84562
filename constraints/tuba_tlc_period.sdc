# Tuba-TLC core clock period and its port budgets

# Period of clk_core in the functional mode
# Each sign-off configuration sets CLK_CORE_PERIOD_PS for its modes: 1000 ps
# for the specification's 1.0 GHz and 909 ps for the 1.1 GHz grade. The
# layout flow sets the grade's 909 ps. Without it these constraints stop, so
# that no session times the block at a period that nobody chose.
if {![info exists ::env(CLK_CORE_PERIOD_PS)]} {
    error "CLK_CORE_PERIOD_PS is not set: give the clk_core period in ps (1000 or 909)"
}
set core_period $::env(CLK_CORE_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CLK_CORE_PERIOD_PS is not a period in ps: $core_period"
}

# Port budgets of clk_core
# The transmit and receive DFEs on either side run on the same clock, so each
# budget is the specification's share of the period: 45% for the TX inputs
# and 65% for the RX inputs and cleaned outputs (450 and 650 ps at 1000 ps,
# 409.05 and 590.85 ps at 909 ps). Each is rounded up to 0.01 ps, so it never
# falls below its share.
set tx_budget [expr {ceil($core_period * 45.0) / 100.0}]
set rx_budget [expr {ceil($core_period * 65.0) / 100.0}]
