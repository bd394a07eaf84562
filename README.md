# Tuba-TLC

Tuba-TLC is the four-antenna transmitter-leakage IM3 canceller of the DFE
chip's receive path. For each antenna it keeps the history of the two
transmit carriers in a 256x64 SRAM, forms the basis signals
u3 = x1^2 conj(x2) and a decorrelated u5', filters them with adaptive
sign-data LMS FIRs of length 6, and subtracts the estimate from each receive
sample, one sample every four cycles. It is hardened flat on ASAP7 with four
SRAM macros and about 48,000 synthesized cells, in one layout that serves
the specification's 1.0 GHz and a 1.1 GHz speed grade (clk_core at 909 ps).

<img src="doc/layout.png" alt="Routed layout" width="400">

## Status

**Main is signed off at both grades.** It is release 1.5 with two faults
mended, in one new layout of release 1.5's outline, pins, macros, floorplan
and grid. `STATE.READY` and `ANCHORED` now read zero from a core reset
until the core's status sets show it ready and anchored again, and the
layout constraints lower the minimum output delays by the port hold
allowance, as they already lowered the input delays. The clock-tree stage
keeps every port net as buffered, aims its leaves at 40 ps of slew and
keeps the clk_core root stage only where it brings the mean arrival nearer
release 1.2's. See [runs/021_core_reset_status.rst](runs/021_core_reset_status.rst).

Figures come from sign-off runs `r21` on the layout of commit `2fc5458`
(SIGNOFF PASS with 29 checks at each grade, recorded with `--record`).
Release 1.5's figures are those of its release commit `7200cf4`.

| Target | Limit | Release 1.5 | Now at 1.0 GHz | Now at 909 ps |
|---|---|---|---|---|
| Cell area | goal at most 8,050 um2 | 7,823.4 um2 | 7,817.4 um2 | the same layout |
| Hold buffers, all / on scan inputs (`make hold-buffer-table`) | at most 2,000 / 1,000 | 637 / 78 | 728 / 77 | the same |
| Power on the workload at TT | at most 28.0 mW, and not above release 1.4's 23.13 / 24.735 mW | 22.99 / 24.58 mW | 22.85 mW | 24.425 mW |
| Setup at SS / hold at FF | SIGNOFF PASS | +97.7 / +36.1 ps, +5.8 ps | +86.1 ps, +5.4 ps | +34.4 ps, +5.4 ps |
| Scan shift at 100 MHz, `scan_en` timed | SIGNOFF PASS | setup +832.5 / +741.5, hold +5.8 ps | setup +829.9, hold +5.4 ps | setup +738.9, hold +5.4 ps |
| clk_core mean arrival SS / FF | within 10 ps of release 1.2's 233.5 / 147.1 ps | 239.0 / 149.2 ps | 238.7 / 149.0 ps | the same |
| Port budgets | TX in 45%, RX in and cleaned out 65% of the period; port registers within 30 ps of the mean | 9.5 ps | 6.2 ps | 6.2 ps |
| Outline and pins | frozen 4:3 die of 21,017 um2, release 1.2's pins | LEF equal to release 1.4's | LEF equal to release 1.5's (`make views-compare`) | the same |
| Signal layers, SLVT share, IR drop | M2 to M7, at most 25%, at most 3% per rail | 14.2%, 0.18 / 0.20% | 15.0%, 0.20% | 15.0%, 0.22% |
| Latency, loop, throughput | at most 4 cycles, 16 cycles, one RX beat every 4 cycles | 2, 16, 250 / 275.03 Msps | 2, 16, 250 Msps | 2, 16, 275.03 Msps |
| Bench, coverage, mutants, gate level | 12 runs and test mode; 90% lines and branches; 85% drawn and 70% control; every run on both netlists | pass, 30 of 30 and 19 of 20 | pass, 100% lines and branches, 30 of 30 and 18 of 20 in runs `r21`, 19 of 20 with the alarm case (run `m100`) | the same |
| Cells | about 50,000, at most 100,000 | 47,562 synthesized | 47,469 synthesized, 51,528 placed with 754 spare cells | the same |

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of `626ad66` beside
the lock, with an empty `build/` and home folder, passed 23 of 23 steps in
51 min, both configurations SIGNOFF PASS with 30 checks, on a layout equal
byte for byte to that of runs `r21` (run `final21`). `make ci` in a fresh
clone of `23055c9` passed 32 of 32 in 15 min 31 s (run `ci21`, beside
`final21`).

The project's own steps of `make signoff` (scan shift through all eight
chains, scan capture, the gates' test enables, four-state reset, floorplan
and chain checks on the final layout, views, port slack, hold difference)
passed on this layout beside the runs above.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off,
and the design tools and kit listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the RTL, bench, coverage and mutants at both grades; the grade's design file, the vectors against their generator and the benches that must fail; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan, scan, SLVT and port-slack checks |
| `make gds` | the layout under `build/flow/`: synthesis at 909 ps, floorplan, scan, placement with the spare cells, clock tree, routing, the hold ECO, fill and GDS |
| `make signoff` | from a clean checkout: the layout, the hand-off views of both grades, the whole sign-off under both configurations and the project's own steps, among them the scan capture and the gates' test enables on the routed netlist; `SIGNOFF_FLAGS='--record'` renews `runs/signoff.csv` and `SIGNOFF_FLAGS='--release'` applies the release bars |
| `make views` | the hand-off views under `build/views/` |
| `make timing-compare COMPARE_BEFORE=RUN COMPARE_AFTER=RUN` | the timing of two sign-off runs by group and worst endpoint, such as release 1.5's runs against a new layout's |
| `make proof-mutant-103` | the formal check of the surviving mutant (outside CI, about 7 minutes); `-test-mode`, `-gates-on-test-mode` and `-fails` run the other cases |
| `make timing-groups`, `make hold-buffer-table` | setup and hold of a sign-off run by unit; the hold buffers by the pin that they serve and by unit |
| `make hold-difference` | the flow's hold slack against sign-off's, endpoint by endpoint, by endpoint kind, against the flow's margins |
| `make core-reset-status` | the core reset status testbench on the RTL at both periods; `make core-reset-status-fails` shows it failing on release 1.5's register bank |
| `make scan-traffic` | the RTL with `scan_en` raised during traffic, against the model, with its listed misses |
| `python3 model/gen_vectors.py [--core-period 0.909]` | the bench's vectors from the reference model, in `tests/cases/` at 1.0 ns or `tests/cases/clk_core_909ps/` at 909 ps |

`build/` may be a link to a cache folder.

## Documents and views

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan,
  budgets, clocking and crossing latencies.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  wherever requests meet.
- [doc/integration.rst](doc/integration.rst): notes for the chip's top
  level, with the speed grades, each release's changes and the known points.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each.
- [runs/](runs/): the table of layout runs, `runs/signoff.csv`, and a record
  of each run that decided something.

`make views` writes the GDS, LEF, netlist, SS and FF timing models and
parasitics, shared by both grades, and for each grade the constraints of
each mode and corner and the register-file port-slack table. The integration
notes list them.

## Releases

Each release is the commit whose message begins "Release" and its number:
1.0 (`1a91acd`), 1.1 (`b8c48ef`), 1.2 (`1928e64`), 1.3 (`e85971e`), 1.3.1
(`3320017`), 1.4 (`4972625`) and 1.5 (`7200cf4`). Main builds release
1.5's design with the two mends above, in a new layout, and no earlier
release. Release 1.4 was a metal-only ECO of
release 1.3.1's layout that moved the gates' test enables to `scan_en` and
set version 2. Release 1.3.1 kept release 1.3's layout and ran the bench at
each grade's period. Release 1.3 made the lane sum two cycles and closed a
new layout at 909 ps. Release 1.2 added the SRAM and register clock gates
and the spare cells, and release 1.1 was a functional ECO of release 1.0's
routed layout. The integration notes and run records 011 to 021 give each
release's changes and figures. Release 1.5 and every earlier release are
built from their release commits: clone the repository into a folder of its
own, where sign-off finds no lock, check out the commit and run `make
signoff` with an empty `build/`. Release 1.4's metal-only ECO scripts and
patch run at its release commit `4972625`; the new layout needs no ECO of
that kind, so none is in the tree.

## Open items

None of these fails a sign-off check. The integration notes' Known points
give each one.

- The SRAM views are typical only, so SRAM paths, power and drop are
  estimates.
- Mutant 100 of the usual draw, the status-valid condition of the register
  that holds `READY` and `ANCHORED` inverted, survives the bench at both
  grades (18 of 20 in control logic, runs `r21`). It makes those two fields
  follow each status set one pclk edge later; see run record 021 for the
  test that is meant to catch it.
- Mutant 103, `u_sequencer.partial_valid` stuck at 1, survives the bench;
  the formal check `make proof-mutant-103` shows it changes nothing used in
  functional or test mode (run 019). In the draw with `--seed 2` the corner
  bench of `tests/mutants_seed2/` catches mutants 6, 101 and 109 (28 of 30,
  20 of 20 in control logic, run `seed2b` on release 1.5's RTL; not rerun on
  the mended RTL); 13 and 32 survive, unobservable
  at the ports by the reasoning in `tests/mutants_seed2/README.rst`, which
  no formal check backs yet.
- With `scan_en` raised during functional traffic in RTL, 43 of 96 runs of
  `make scan-traffic` differ from the model (listed misses): the taps and
  LMS step terms load behind their gates alone. In the netlist `scan_en`
  shifts the chains, so this does not arise in use; the RTL stays frozen.
- `ID` reads version 2 in releases 1.4 and 1.5 and in the mended layout
  alike, so software cannot tell from it whether `READY` clears with a core
  reset. Scan patterns are per layout, since each new layout's chain order
  is new.
- The spare groups hold no hold-buffer cell, and hold at FF is +5.4 ps, so
  a later metal-only change has little hold room.
- `make hold-difference` compares FF at 909 ps only and leaves out clock
  gate enables and reset pins.
