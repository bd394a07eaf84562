# Tuba-TLC ports and crossings

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# History SRAM
# The fakeram view is typical only, so its cells carry twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# APB4 and alarm, south edge
set bank_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$bank_outside -max 4000 $apb_inputs
set_input_delay {*}$bank_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr alarm}]
set_output_delay {*}$bank_outside -max 4000 $apb_outputs
set_output_delay {*}$bank_outside -min 0 $apb_outputs

# Configuration and status crossings
# The handshakes hold each word until its toggle has passed a two-stage
# synchronizer, so no phase relation of the clocks needs timing. A bound of
# one core period keeps the toggles and held words short instead.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Same bound from the core to the bank
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
