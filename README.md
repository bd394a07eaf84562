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

**Release 1.3.1 is signed off at both grades.** On one layout, rebuilt
byte for byte from release 1.3's commit, runs `r1000` (1.0 GHz) and `r1100`
(909 ps) gave SIGNOFF PASS, and the release runs `rel131` and `rel131g`
passed `signoff run --release` with nothing open. The bench now runs each
grade at its own clk_core period on vectors written for it, so the grade's
bench, coverage, mutants and gate-level runs, open in release 1.3, pass.
`make signoff` in a fresh clone of the release commit (run `relcheck131`)
rebuilt that layout and its views byte for byte and passed all 16 steps,
and `make ci` passed 19 of 19 in 8 min 14 s. Open are the known points
listed at the end, none of which a sign-off check fails on. Figures come from runs `r1000` and `r1100` on
commit `f573c6b`, whose design files the release commit keeps; see
[runs/018_release_1_3_1.rst](runs/018_release_1_3_1.rst) and
`runs/signoff.csv`.

## Targets

| Target | Limit | 1.0 GHz | 1.1 GHz grade (909 ps) |
|---|---|---|---|
| Clock | setup at SS 0.63 V 100 C, hold at FF | setup +111.6 ps, hold +13.8 ps | setup +40.0 ps, hold +13.8 ps |
| Port budgets | TX in 45%, RX in and cleaned out 65% of the period | 450 and 650 ps | 409.05 and 590.85 ps |
| Scan shift | 100 MHz | setup +833.7 ps, hold +13.8 ps | setup +742.7 ps, hold +13.8 ps |
| Outline and pins | frozen 4:3 die of 21,017 um2, release 1.2's pins | die 167.40 x 125.55 um, LEF pins identical to release 1.2's | the same layout |
| Signal layers | M2 to M7 | no signal wire above M7 | the same |
| SLVT share | at most 25% of cells | 12.2% (spare cells left out) | the same |
| Static IR drop | at most 3% per rail | 0.18% | 0.20% |
| Power | at most 28.0 mW on the workload at TT | 23.13 mW | 24.73 mW |
| Latency, RX port to cleaned port | at most 4 cycles | 2 cycles | 2 cycles |
| Adaptation loop | at most 16 cycles | 16 | 16 |
| Throughput | one RX beat every 4 cycles | 250 Msps (at least 245.76) | 275.03 Msps (at least 275) |
| Bench | 12 runs and the test-mode bench | 12 of 12 and test mode, on the 1.0 ns vectors | 12 of 12 and test mode, on the 909 ps vectors |
| Coverage | at least 90% of lines and of branches | 100% and 100% | 100% and 100% |
| Mutants | at least 85% of those drawn, 70% in control logic | 30 of 30 drawn, 19 of 20 in control logic (18 by the bench alone) | the same |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 |
| Cells | about 50,000, at most 100,000 | 47,891 synthesized, 56,908 placed with 780 spare cells | the same netlist |
| Register-file port slack | every port met | worst +177.8 ps | worst +86.8 ps |
| Clock latency and skew | mean arrival within 10 ps of release 1.2's 233.5 ps (SS) and 147.1 ps (FF) | 239.5 and 148.0 ps; skew 23.4 ps, port skew 14.8 ps | the same tree |
| Hold buffers | fewer than release 1.2's 6,176 | 5,925 | the same layout |

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off,
and the design tools and kit listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: the grade's design file against `design.json`; sign-off of the RTL, bench, coverage and mutants under both configurations; the test-mode run without the reset bypass, the vectors against their generator and the bench at a period without its vectors, which must fail; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off under both configurations; the floorplan, scan, SLVT and port-slack checks |
| `make gds` | synthesis at 909 ps, floorplan, scan, placement with the spare cells, clock tree, routing, the hold ECO on the routed layout, fill and GDS under `build/flow/` |
| `make signoff` | from a clean checkout: the GDS, the hand-off views of both grades, the whole sign-off run under each configuration and the project's own steps (vectors, bench periods, scan shift, four-state reset, SLVT share, port slack, floorplan and scan, views, timing models, placement and hold-buffer tables, worst paths, views against release 1.2's); `SIGNOFF_FLAGS='--record'` renews `runs/signoff.csv` |
| `make views` | the hand-off views under `build/views/` |
| `make views-compare` | these views beside release 1.2's, rebuilt from its release commit |
| `make timing-groups`, `make hold-buffer-table` | setup and hold of a sign-off run by unit; the hold buffers by the pin that they serve and by unit |
| `python3 model/gen_vectors.py [--core-period 0.909]` | the bench's vectors from the reference model, in `tests/cases/` at 1.0 ns or `tests/cases/clk_core_909ps/` at 909 ps |

The bench reads the vectors of its run's clk_core period and fails a run at
a period that has none. Release 1.3's stand-in bench at the grade,
`make grade-bench`, is gone, because sign-off's own bench now runs at 909 ps
on vectors written for it. `build/` may be a link to a cache folder.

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
1.0 (`1a91acd`), 1.1 (`b8c48ef`), 1.2 (`1928e64`), 1.3 (`e85971e`) and
1.3.1 (`3320017`). Release 1.3.1 keeps release 1.3's layout and runs the
bench at each grade's period. Release 1.3 made the lane sum two cycles and
closed a new layout at 909 ps. Release 1.2 added the SRAM and register
clock gates and the spare cells, and release 1.1 was a functional ECO of
release 1.0's routed layout. The integration notes and run records 011 to
018 give each release's changes and figures. To rebuild an earlier release,
clone it into a folder of its own, where sign-off finds no lock, check out
its commit and run `make signoff` with an empty `build/`. Release 1.3's
commit built that way gave this layout byte for byte (run 018), and `make
views-compare` rebuilds release 1.2 in the same way.

## Open items

None of these fails a sign-off check. The integration notes' Known points
give each one.

- The SRAM views are typical only, so SRAM paths, power and drop are
  estimates.
- The `ID` register reads version 1, because the released bench expects it.
  A metal-only change of one tie connection sets it.
- In control logic the bench catches 18 of 20 mutants, the test-mode bench
  one more. For the survivor, `u_sequencer.partial_valid` stuck at 1, a
  formal check of the sequencer and rx path proved that no valid cleaned
  beat changes in functional mode. It shows only in `clean_tdata` while
  `clean_tvalid` is low and in test-mode adaptation, for which the bench
  has no reference (run 018).
- The SRAM gates are sized before routing (review row C2), and slightly
  different tree settings moved setup by up to 20 ps and the hold buffers
  by up to 600.
- No power recovery by slack was run. 5,067 of the 5,925 hold buffers sit on
  scan inputs.
- No mutant draw with `--seed 2` was run.
