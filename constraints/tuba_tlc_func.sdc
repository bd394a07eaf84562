# Tuba-TLC functional mode

# Period of clk_core and its port budgets
source [file join [file dirname [info script]] tuba_tlc_period.sdc]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Both are held low in normal operation, so the reset synchronizers are in
# use, the scan flops take D and the scan outputs stay low. The scan inputs
# then select nothing and are held low too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers, loads, derates, APB bank, crossings
source [file join [file dirname [info script]] tuba_tlc_common.sdc]

# TX carriers, north edge
set core_outside [at_mean_arrival clk_core]
set tx_ports [get_ports {tx_tdata[*] tx_tuser[*] tx_tvalid}]
set_input_delay {*}$core_outside -max $tx_budget $tx_ports
set_input_delay {*}$core_outside -min 0 $tx_ports

# RX in and cleaned RX out, west edge
set rx_ports [get_ports {rx_tdata[*] rx_tuser[*] rx_tvalid}]
set_input_delay {*}$core_outside -max $rx_budget $rx_ports
set_input_delay {*}$core_outside -min 0 $rx_ports
set clean_ports [get_ports {clean_tdata[*] clean_tuser[*] clean_tvalid}]
set_output_delay {*}$core_outside -max $rx_budget $clean_ports
set_output_delay {*}$core_outside -min 0 $clean_ports

# Reset pins
# Both resets are asynchronous and reach only the clears of the reset
# synchronizers here. They get a bound of one core period to those clears
# instead of a port delay, and no hold check.
set reset_ports [get_ports {rst_core_n presetn}]
set reset_clears [all_registers -async_pins]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports -to $reset_clears
set_false_path -hold -from $reset_ports -to $reset_clears
