# Tuba-TLC sign-off limits, from the requirements

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells. The ceiling is twice that, because
# synthesis settings alone move the count by half, so the size check takes
# this figure at a ratio of one.
cells = 100000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR-drop analysis takes each SRAM macro at 1.5 mW
[power]
macro_mw.fakeram_256x64 = 1.5

# Core clock, functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk_core
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# TX carriers in, north edge
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# RX in and cleaned RX out, west edge
[[timing.port]]
name = ["rx_*", "clean_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# APB4 and the alarm, south edge, on pclk
[[timing.port]]
name = ["apb_*", "alarm"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other timed port in scan shift, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput: one RX beat every four cycles, 250 Msps at 1.0 GHz
[[goal]]
figure = "bench_rx_interval_cycles"
max = 4

[[goal]]
figure = "rx_msps"
value = "1000 / (bench_rx_interval_cycles * period_ns)"
min = 245.76

# RX port to cleaned port
[[goal]]
figure = "bench_latency_cycles"
max = 4

# Adaptation loop: bit-exact with one antenna's beats 16 cycles apart
[[goal]]
figure = "bench_antenna_interval_cycles"
max = 16

# Outline fixed at RTL freeze: a 4:3 die of 167.40 x 125.55 um, which the
# 52% starting utilization gives for the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 21018

# Power on the workload at TT, as sign-off reports it, from release 1.2 on
[[goal]]
figure = "power_mw"
max = 28.0

# Cell area from release 1.5 on: release 1.4's 8,273.9 um2 less most of its
# 472.6 um2 of hold buffers, with at most 2,000 left at BUFx2 size, and
# 100 um2 for a new synthesis of the same function
[[goal]]
figure = "cell_area_um2"
max = 8050
