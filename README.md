# Tuba-TLC

Tuba-TLC is the four-antenna transmitter-leakage IM3 canceller of the DFE
chip's receive path. For each antenna it keeps the history of the two
transmit carriers in a 256x64 SRAM, forms the basis signals
u3 = x1^2 conj(x2) and a decorrelated u5', filters them with adaptive
sign-data LMS FIRs of length 6, and subtracts the estimate from each receive
sample, one sample every four cycles. It is hardened flat on ASAP7 at
1.0 GHz with four SRAM macros and about 47,000 synthesized cells.

<img src="doc/layout.png" alt="Routed layout" width="400">

**Status: SIGNOFF PASS** in the whole sign-off run `full2` of the routed
layout built from commit `3e052cc` (RTL frozen at `ddafc55`), with the
constraints of commit `90258c1`, and again in `make signoff` on the same
layout (29 checks passed, figures within 2% of `runs/signoff.csv`). The project's own scripts (scan shift
through all eight chains, four-state reset simulation, SLVT share, floorplan
and scan check, register-file port slack) pass on the same layout. See
[runs/008_signoff_pass.rst](runs/008_signoff_pass.rst). `make ci` passed in a
fresh clone of commit `ca132b9` with an empty home folder: 12 passed, 0
failed, in 9 min 46 s.

## Targets

Figures come from the whole sign-off run `full2`, except where a row names
another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C, hold at FF | setup +45.2 ps (func, SS), hold +8.7 ps (func, FF) | sign-off `full2` |
| Scan shift | 100 MHz | setup +826 ps (SS), hold +8.7 ps (FF) | sign-off `full2` |
| Outline | 4:3 at 52% starting utilization | die 167.40 x 125.55 um (21,017 um2), core 163.08 x 122.31 um, 51.8% | floorplan report of the frozen netlist |
| Signal layers | M2 to M7, M8 and M9 power only | no signal wire above M7 | sign-off `full2` routing, floorplan check |
| SLVT share | at most 25% of cells | 11.7% (6,097 of 52,100) | `make slvt-share` on the routed DEF |
| Static IR drop | at most 3% per rail, 1.5 mW per SRAM | 0.27% (1.9 mV) | sign-off `full2` ir |
| Latency, RX port to cleaned port | at most 4 cycles | 2 cycles | bench, workload run |
| Adaptation loop | at most 16 cycles | bit-exact with one antenna's beats 16 cycles apart | bench, workload run |
| Throughput | one RX beat every 4 cycles (245.76 Msps) | 4 cycles, 250 Msps | bench, workload run |
| Cells | about 50,000 | 46,768 synthesized, 52,100 placed | sign-off `full2` |
| Register-file port slack | table at SS | every port met; worst read port +90.7 ps (LMS window entry, bank 2), worst write port +86.3 ps (tap write, bank 1) | `make port-slack` on the routed database, table in [runs/008](runs/008_signoff_pass.rst) |

The bench (11 runs), coverage (100% of lines and branches), mutants (30 of 30
and 20 of 20), gate-level simulation, equivalence, crossings, DRC (no rule
beyond a stock block's), LVS, power (38.6 mW on the workload) and the clock
checks pass in `full2`. Paths and power that touch the SRAMs rest on their
typical-only views, so those figures are estimates.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off,
and the design tools and kit listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the RTL, bench, coverage and mutants; the test-mode run on RTL without the reset bypass, which must fail; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan, scan and SLVT checks |
| `make gds` | synthesis, floorplan, scan, placement, clock tree, routing, the hold ECO on the routed layout, fill and GDS under `build/flow/` |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the whole sign-off run, and the project's own scripts |
| `make scan-sim`, `make xprop-sim` | scan shift through all eight chains, and the four-state reset simulation |
| `python3 model/gen_vectors.py` | regenerates the bench's vectors in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. The block is flat, so there is no
hierarchy to time flat across, and no flat-timing script.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan,
  budgets and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each.
- [doc/integration.rst](doc/integration.rst): notes for the chip's top level.
- [runs/](runs/): the table of layout runs and a record of each run that
  decided something.

## RTL freeze

The RTL is frozen at commit `ddafc55`. Any later change to `rtl/` needs a
reason from a report, a review or a failing test. The outline derived from
the frozen netlist is a 4:3 die of 167.40 x 125.55 um (die_area_um2 =
21,017), with a core of 163.08 x 122.31 um at 51.8% starting utilization.

## Open items

Nothing that the sign-off command or the project's scripts judge is open.
These points are known and left as they are:

| Item | State |
|---|---|
| Hold margin at FF | +8.7 ps at the worst endpoint, met but thin |
| Four-state simulation | `scan_out` in test mode is checked after a scan load, not right after reset, because the last flip-flop of a chain holds data that no reset clears |
| Mutants of another draw | a draw with `--seed 2` catches 29 of 30 and 20 of 20, above the bar, since the `test_mode` run catches the lost test-mode bypass; the survivor writes a partial estimate two cycles before the full one, which only a dropped beat reads, so it shows in `clean_tdata` while `clean_tvalid` is low and nowhere else in functional mode ([runs/010](runs/010_test_mode_bench.rst)) |
| Cleaned samples in test mode | the open tap gates let every slot write the taps, so the `test_mode` run checks the resets with beats whose estimate is zero, and no run checks adapted estimates in test mode |
| SRAM views | typical only, so SRAM paths, power and drop are estimates |
| Start-up flags | `HISTORY_MISS` is set while an antenna's history fills after a reset; the integration notes ask software to clear it |
