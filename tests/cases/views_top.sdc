# Top with two Tuba-TLC blocks

# Clocks
# The top has no tree, so each clock reaches the blocks' pins through its
# port's driving cell alone. The views check sets core_period from the
# hand-off constraints of the grade that it times.
create_clock -name clk_core -period $::core_period [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [get_clocks {clk_core pclk}]

# Logic around the blocks
# Its registers are clocked at the blocks' own mean register arrival, as a
# balanced top tree would clock them. The views check sets core_latency and
# bank_latency from the hand-off constraints of the corner that it times.
create_clock -name core_outside -period $::core_period
create_clock -name bank_outside -period 10000
set_clock_latency $::core_latency [get_clocks core_outside]
set_clock_latency $::bank_latency [get_clocks bank_outside]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls held low
set_case_analysis 0 [get_ports {test_mode scan_en group*_scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
# The blocks' timing models hold their derated setup and hold times, but
# their clock-to-output delays are not derated. These derates reach the
# delays and leave the checks alone.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# The DFEs beside the blocks run on clk_core, so each budget is the
# specification's share of its period, rounded up to 0.01 ps.
set tx_budget [expr {ceil($::core_period * 45.0) / 100.0}]
set rx_budget [expr {ceil($::core_period * 65.0) / 100.0}]

# TX carriers
set tx_ports [get_ports {group*_tx_*}]
set_input_delay -clock core_outside -max $tx_budget $tx_ports
set_input_delay -clock core_outside -min 0 $tx_ports

# RX in and cleaned RX out
set rx_ports [get_ports {group*_rx_*}]
set_input_delay -clock core_outside -max $rx_budget $rx_ports
set_input_delay -clock core_outside -min 0 $rx_ports
set clean_ports [get_ports {group*_clean_*}]
set_output_delay -clock core_outside -max $rx_budget $clean_ports
set_output_delay -clock core_outside -min 0 $clean_ports

# APB4 and alarms
set apb_inputs [get_ports {apb_* group*_apb_psel}]
set_input_delay -clock bank_outside -max 4000 $apb_inputs
set_input_delay -clock bank_outside -min 0 $apb_inputs
set apb_outputs [get_ports {group*_apb_prdata[*] group*_apb_pready group*_apb_pslverr group*_alarm}]
set_output_delay -clock bank_outside -max 4000 $apb_outputs
set_output_delay -clock bank_outside -min 0 $apb_outputs
