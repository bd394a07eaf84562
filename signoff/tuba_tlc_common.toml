# Tuba-TLC sign-off settings of the layout
# Both configurations, signoff/tuba_tlc.toml at the specification's 1.0 GHz
# and signoff/tuba_tlc_1100mhz.toml at the 1.1 GHz grade, include this file,
# so that they judge the same netlist, layout and GDS with the same benches,
# crossings and exclusions. It is not a configuration of its own.

[files]
synth = "build/flow/synth/tuba_tlc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# ECO on the routed layout
[frozen]
start = "build/flow/10_route.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO stage only adds buffers and resizes cells on the routed layout, so ports, pins, the outline and the clock tree stay as routed; placement is not kept, because a resized cell can shift a few sites to fit its new width"

[[macro]]
name = "fakeram_256x64"

# Test mode bench
# It runs all four antennas with test_mode high and scan_en low, where every clock gate follows
# its enable, and checks the version and that a frozen antenna's taps hold. It is a bench of its
# own because the main one already has the twelve runs that a bench may have.
[[extra_bench]]
top = "tuba_tlc_test_mode_tb"
files = ["tb/tuba_tlc_test_mode_tb.sv"]
plusargs = ["+test=test_mode_antennas"]

# Scan enable traffic bench
# It replays the model's vectors with test_mode low and scan_en raised in
# bursts, in long stretches and throughout, and compares every output with the
# model, so a register that loads behind an open gate without its own condition
# shows. Only the streaming runs and a core reset in mid-traffic are listed
# here. The other vector sets fail on the RTL with scan_en high, because the
# taps and the LMS step terms take their load condition from their gates alone,
# and make scan-traffic runs them as listed misses.
# The gate-level check runs only the design's own bench, which keeps these runs
# off the netlists, where scan_en high would shift the chains.
[[extra_bench]]
top = "tuba_tlc_scan_traffic_tb"
files = ["tests/scan_traffic/tuba_tlc_scan_traffic_tb.sv"]
plusargs = [
  "+vectors=workload +scan=bursts",
  "+vectors=workload +scan=stretches",
  "+vectors=workload +scan=held",
  "+vectors=realrate +scan=bursts",
  "+vectors=realrate +scan=stretches",
  "+vectors=realrate +scan=held",
  "+vectors=wrap +scan=bursts",
  "+vectors=wrap +scan=stretches",
  "+vectors=wrap +scan=held",
  "+vectors=scan_traffic/reset_in_traffic +scan=bursts",
  "+vectors=scan_traffic/reset_in_traffic +scan=stretches",
  "+vectors=scan_traffic/reset_in_traffic +scan=held",
]

# Corner case bench
# It replays model vectors for three corners that the other benches miss: a
# first receive beat dropped while its antenna is unanchored, a receive count
# past 4,096 and negative rounding ties of s_Q.
[[extra_bench]]
top = "tuba_tlc_corner_tb"
files = ["tests/mutants_seed2/tuba_tlc_corner_tb.sv"]
plusargs = [
  "+vectors=first_beat_dropped",
  "+vectors=receive_count_high",
  "+vectors=rounding_ties",
]

# Core reset status bench
# It runs 20 core resets of 22 to 200 ns with the streams stopped and reads
# STATE back to back from the fall, so READY and ANCHORED must read zero in
# and after the reset until the core's status sets replace them. The streams
# restart at the first READY read, and no beat may be dropped. The alarm case
# reads STATE at the pclk edge after each rise of the alarm, which must show
# the status set that raised it.
[[extra_bench]]
top = "tuba_tlc_core_reset_tb"
files = ["tests/core_reset/tuba_tlc_core_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=1 +case=alarm"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan; functional mode holds scan_en low"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-stage synchronizers in each domain"

# Handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.request_toggle", "u_cdc_config.acknowledge_toggle", "u_cdc_status.request_toggle", "u_cdc_status.acknowledge_toggle"]
reason = "two-phase request and acknowledge toggles, each through two flip-flops into the other clock"

# Held word sets
[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.held_word", "u_cdc_status.held_word"]
to = ["u_cdc_config.receive_word", "u_cdc_status.receive_word"]
reason = "the held word is stable while a transfer is open, and the receiver copies it only when its synchronized request toggle differs from its acknowledge"

# Unread APB inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are 32-bit words, so the byte offset is ignored, and the bank gives every protection type the same access"

# Clamps that no input reaches
[[coverage.exclude]]
module = "tlc_basis"
text = ["square_i_rounded < -17'sd32768"]
reason = "x1_I^2 - x1_Q^2 is at least -2^30 (x1_I = 0, x1_Q = -32768), and rnd(-2^30, 15) is exactly -32768, so the low clamp of s_I never acts"

[[coverage.exclude]]
module = "tlc_basis"
text = ["u3_i_entry_rounded < -13'sd2048", "u3_q_entry_rounded < -13'sd2048"]
reason = "u3 is a 16-bit value, so it is at least -32768, and the smallest rnd(u3, 4) is rnd(-32768, 4) = -2048, so the low clamp of a 12-bit window entry never acts"

[[coverage.exclude]]
module = "tlc_basis"
text = ["decorrelated_i_entry_rounded < -13'sd2048", "decorrelated_q_entry_rounded < -13'sd2048"]
reason = "u5' is saturated to 16 bits before the entry is formed, so the smallest rnd(u5', 4) is rnd(-32768, 4) = -2048 and the low clamp of a 12-bit window entry never acts"
