# Tuba-TLC release 1.1 sign-off configuration
# The functional ECO of release 1.0's routed layout: HISTORY_MISS is no
# longer set by start-up reads.

include = "signoff/tuba_tlc.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/tuba_tlc.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# Logic ECO on the routed layout of release 1.0, after its hold ECO
[frozen]
start = "build/flow/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_sequencer._3939_", "u_sequencer._3940_", "u_sequencer._3941_", "u_sequencer._3942_", "u_sequencer._2975_"]
reason = "the ECO places new gates in free sites and moves no other cell; the four AO33 gates that formed the next state of events[3:0] and the NOR2 that fed only them are replaced by the new logic and removed"

# ECO size
# The patch needs one gate for the next state of each of events[3:0] and up
# to two for the reach test and the valid bit, so at most 6 cells, with 2
# more for hold buffers if the repair runs. It replaces the four gates that
# formed that next state and the one that fed only them. The pins of the new
# and the removed cells lie on 27 nets, and the router moves some neighbours
# of those (38 nets in all in the first sign-off of the ECO), so 40 nets.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[mode]]
name = "func"
sdc = ["constraints/tuba_tlc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tuba_tlc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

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
