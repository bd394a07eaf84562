# Tuba-TLC layout constraints

# Functional mode
source [file join [file dirname [info script]] tuba_tlc_func.sdc]

# Port paths, hold allowance
# Each timer counts port delays from the register that lies nearest the mean
# clock arrival, and the flow and sign-off can pick different ones. The hold
# side of every port budget is therefore moved by the largest difference
# seen between them on a port path, so that hold repair leaves it in hand:
# every minimum input and output delay is lowered by it, which tightens the
# hold check at an input and at an output alike.
set port_hold_allowance 5
set_input_delay {*}$core_outside -min [expr {-$port_hold_allowance}] [concat $tx_ports $rx_ports]
set_output_delay {*}$core_outside -min [expr {-$port_hold_allowance}] $clean_ports
set_input_delay {*}$bank_outside -min [expr {-$port_hold_allowance}] $apb_inputs
set_output_delay {*}$bank_outside -min [expr {-$port_hold_allowance}] $apb_outputs

# Test controls left free
# The layout times the shift paths beside the functional ones, so that hold
# repair covers every scan input too. The sign-off modes hold these ports by
# case analysis instead.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]

# Scan ports, hold only
# Their setup is timed at the shift period in the shift mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$port_hold_allowance}] $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}[at_mean_arrival clk_core] -min [expr {-$port_hold_allowance}] $core_scan_out
set_input_delay {*}[at_mean_arrival pclk] -min [expr {-$port_hold_allowance}] [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival pclk] -min [expr {-$port_hold_allowance}] [get_ports {scan_out[7]}]

# Scan enable, hold only
# It is timed from both clocks as in the shift mode, so that hold repair
# sees every clock gate's and flip-flop's SE pin. Its launch on one clock has
# no hold check at the other clock's scan enables, because the tester holds
# it steady for a whole shift cycle.
set scan_enable [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$port_hold_allowance}] $scan_enable
set_input_delay {*}[at_mean_arrival pclk] -min [expr {-$port_hold_allowance}] -add_delay $scan_enable
set core_scan_enables [concat \
    [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "lib_pin_name == SE"] \
    [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]]
set bank_scan_enables [get_pins -of_objects [all_registers -clock pclk -cells] -filter "lib_pin_name == SE"]
set_false_path -hold -from [get_clocks pclk] -to $core_scan_enables
set_false_path -hold -from [get_clocks clk_core] -to $bank_scan_enables

# Reset pins, hold only
# The shift mode times the reset pins from their clocks, which puts removal
# checks on the synchronizer clears that the functional mode leaves out. The
# layout keeps those checks, so that hold repair covers them too.
unset_path_exceptions -hold -from $reset_ports -to $reset_clears
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$port_hold_allowance}] [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival pclk] -min [expr {-$port_hold_allowance}] [get_ports presetn]
