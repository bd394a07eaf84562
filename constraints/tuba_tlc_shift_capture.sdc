# Tuba-TLC scan shift and capture mode

# Shift mode
source [file join [file dirname [info script]] tuba_tlc_shift.sdc]

# Scan enable left free
# From release 1.4 every clock gate takes scan_en as its test enable, so
# scan_en is timed as a port on both clocks, at every gate and scan
# flip-flop, and the capture paths are timed at the shift clock.
unset_case_analysis [get_ports scan_en]
set scan_enable [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 5000 $scan_enable
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_enable
set_input_delay {*}[at_mean_arrival pclk] -max 5000 -add_delay $scan_enable
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay $scan_enable

# Scan enable across the domains
# The tester holds scan_en steady for a whole shift cycle, so its launch on
# one clock is bounded at the other clock's scan enables by the shift period
# rather than by the one-period bound of the crossings, and has no hold
# check there. Each domain's own launch keeps its setup and hold checks. Only
# scan_en reaches an SE pin, and every clock gate is on clk_core.
set core_scan_enables [concat \
    [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "lib_pin_name == SE"] \
    [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]]
set bank_scan_enables [get_pins -of_objects [all_registers -clock pclk -cells] -filter "lib_pin_name == SE"]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to $core_scan_enables
set_false_path -hold -from [get_clocks pclk] -to $core_scan_enables
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to $bank_scan_enables
set_false_path -hold -from [get_clocks clk_core] -to $bank_scan_enables
