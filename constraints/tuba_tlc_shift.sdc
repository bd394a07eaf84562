# Tuba-TLC scan shift mode

# Period of the functional clk_core
# The crossings keep their bound of one functional core period in this mode.
source [file join [file dirname [info script]] tuba_tlc_period.sdc]

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The synchronizers are bypassed, so the reset pins drive the flops directly,
# and every scan flop shifts from SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Reset pins
# The tester holds both resets high while it shifts, because in test mode
# they reach every flip-flop directly and a reset would clear the chains.
set_case_analysis 1 [get_ports {rst_core_n presetn}]

# Drivers, loads, derates, APB bank, crossings
source [file join [file dirname [info script]] tuba_tlc_common.sdc]

# Data ports on clk_core
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {tx_tdata[*] tx_tuser[*] tx_tvalid rx_tdata[*] rx_tuser[*] rx_tvalid}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {clean_tdata[*] clean_tuser[*] clean_tvalid}]
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan chains on clk_core
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan chain on pclk
set bank_outside [at_mean_arrival pclk]
set bank_test_inputs [get_ports {scan_in[7]}]
set_input_delay {*}$bank_outside -max 5000 $bank_test_inputs
set_input_delay {*}$bank_outside -min 0 $bank_test_inputs
set_output_delay {*}$bank_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$bank_outside -min 0 [get_ports {scan_out[7]}]
