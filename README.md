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

**Release 1.5 is in progress and not signed off.** Main carries release
1.4's function folded into the RTL (commit `3036b07`, where the RTL
freezes) and a new layout flow that closes hold at its causes: chains
stitched by clock-gate group and reordered by clock-tree leaf, `scan_en`
timed in the layout constraints, OpenROAD's extraction for the ECO and the
final figures, hold margins derived from the flow-to-sign-off difference,
the kit's hold buffers for hold repair, and downsizing where setup has
room. See [runs/020_release_1_5.rst](runs/020_release_1_5.rst).

The last full sign-off runs were made on a working tree equal to commit
`1f1f5ff` without its clk_core root stage (runs `r6`, both grades): every
check passed except `record`, whose recorded figures are release 1.4's
(cell area, exceptions, timed endpoints). Their figures, against release
1.4's limits and goals:

| Figure | Release 1.4 | Run `r6` at 1.0 GHz | Run `r6` at 909 ps |
|---|---|---|---|
| Cell area (goal at most 8,050 um2) | 8,273.9 um2 | 7,823.1 um2 | the same |
| Hold buffers, all / on scan inputs (`make hold-buffer-table`) | 5,925 / 5,067 | 646 / 79 | the same |
| Power on the workload at TT | 23.13 / 24.735 mW | 22.79 mW | 24.36 mW |
| Setup at SS / hold at FF | +111.5 / +40.0, +13.8 ps | +105.9 ps, +7.9 ps | +44.8 ps, +7.9 ps |
| clk_core mean arrival SS / FF (release 1.2: 233.5 / 147.1 ps) | 239.5 / 148.0 ps | 219.0 / 137.7 ps | the same |

The mean arrival of `r6` misses the 10 ps bound at SS, so commit `1f1f5ff`
adds one buffer after the clk_core root buffer. That layout (flow figures:
mean arrival 21 ps later at SS and 11 ps at FF, setup +35.8 ps at 909 ps,
cell area 7,823.4 um2) has not been signed off yet, and the release runs,
the record, the fresh-clone check and the documents of release 1.5 are
open. `make ci` in a fresh clone of commit `9e06674`, with an empty `build/` and
home folder, passed 19 of 19 in 11 min 13 s. Release 1.4's figures below remain
those of its release commit `4972625`.

## Targets

| Target | Limit | Release 1.4 at 1.0 GHz | Release 1.4 at the 1.1 GHz grade, 909 ps |
|---|---|---|---|
| Metal-only change | no cell added, removed, resized or moved; M5 and above held | 0, 0, 0, 0; 22 nets rerouted, the goal's figure; M5 to M9 unchanged | the same layout |
| Masks re-cut | the layers whose shapes differ | M1, V1, M2, V2, M3, V3, M4 | the same |
| Clock | setup at SS 0.63 V 100 C, hold at FF | setup +111.5 ps, hold +13.8 ps (release 1.3.1: +111.6, +13.8) | setup +40.0 ps, hold +13.8 ps |
| Port budgets | TX in 45%, RX in and cleaned out 65% of the period | 450 and 650 ps | 409.05 and 590.85 ps |
| Scan shift and capture | 100 MHz, `scan_en` timed | setup +833.7 ps, hold +12.6 ps (`scan_en` at its SE pins) | setup +742.7 ps, hold +12.6 ps |
| Outline and pins | frozen 4:3 die of 21,017 um2, release 1.2's pins | die 167.40 x 125.55 um, LEF equal to release 1.3.1's | the same |
| Signal layers | M2 to M7 | no signal wire above M7 | the same |
| SLVT share | at most 25% of cells | 12.2% (spare cells left out) | the same |
| Static IR drop | at most 3% per rail | 0.18% | 0.20% |
| Power | at most 28.0 mW on the workload at TT | 23.13 mW | 24.735 mW (release 1.3.1: 24.735) |
| Latency, RX port to cleaned port | at most 4 cycles | 2 cycles | 2 cycles |
| Adaptation loop | at most 16 cycles | 16 | 16 |
| Throughput | one RX beat every 4 cycles | 250 Msps (at least 245.76) | 275.03 Msps (at least 275) |
| Bench | 12 runs and the test-mode bench | 12 of 12 and test mode | 12 of 12 and test mode, on the 909 ps vectors |
| Coverage | at least 90% of lines and of branches | 100% and 97.7% | 100% and 97.7% |
| Mutants | at least 85% of those drawn, 70% in control logic | 30 of 30, 19 of 20 in control logic by the bench alone | the same |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 |
| Cells | about 50,000, at most 100,000 | 47,891 synthesized for the layout, 56,908 placed with 780 spare cells, none used | the same |
| Clock latency and skew | mean arrival within 10 ps of release 1.2's 233.5 ps (SS) and 147.1 ps (FF) | 239.5 and 148.0 ps; skew 23.4 ps, port skew 14.8 ps | the same tree |

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off,
and the design tools and kit listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the RTL, bench, coverage and mutants at both grades; the grade's design file, the vectors against their generator and the benches that must fail; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan, scan, SLVT and port-slack checks |
| `make gds` | the layout under `build/flow/`: synthesis at 909 ps, floorplan, scan, placement with the spare cells, clock tree, routing, the hold ECO, fill and GDS |
| `make signoff` | from a clean checkout: the layout, the hand-off views of both grades, the whole sign-off under both configurations and the project's own steps, among them the scan capture and the gates' test enables on the routed netlist; `SIGNOFF_FLAGS='--record'` renews `runs/signoff.csv` and `SIGNOFF_FLAGS='--release'` applies the release bars |
| `make views` | the hand-off views under `build/views/` |
| `make timing-compare COMPARE_BEFORE=RUN COMPARE_AFTER=RUN` | the timing of two sign-off runs by group and worst endpoint, such as release 1.4's runs against a new layout's |
| `make proof-mutant-103` | the formal check of the surviving mutant (outside CI, about 7 minutes); `-test-mode`, `-gates-on-test-mode` and `-fails` run the other cases |
| `make timing-groups`, `make hold-buffer-table` | setup and hold of a sign-off run by unit; the hold buffers by the pin that they serve and by unit |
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
(`3320017`) and 1.4 (`4972625`). Main builds release 1.5, a new layout of
release 1.4's function, and no earlier release. Release 1.4 was a metal-only
ECO of release 1.3.1's layout. Release 1.3.1 kept release 1.3's layout
and ran the bench at each grade's period. Release 1.3 made the lane sum two
cycles and closed a new layout at 909 ps. Release 1.2 added the SRAM and
register clock gates and the spare cells, and release 1.1 was a functional
ECO of release 1.0's routed layout. The integration notes and run records
011 to 019 give each release's changes and figures. Release 1.4 and every
earlier release are built from their release commits: clone the repository
into a folder of its own, where sign-off finds no lock, check out the
commit and run `make signoff` with an empty `build/`.

## Open items

None of these fails a sign-off check. The integration notes' Known points
give each one.

- The SRAM views are typical only, so SRAM paths, power and drop are
  estimates.
- In control logic the bench catches 19 of 20 mutants in release 1.4.
  Mutant 98 is set aside by sign-off as visible in scan only. The survivor,
  `u_sequencer.partial_valid` stuck at 1, changes nothing used in functional
  mode or, with release 1.4's gates, in test mode, by the formal check
  `make proof-mutant-103`, which leaves out the rest of the core (run 019).
- No RTL run raises `scan_en`, so the gates' test enables are checked on the
  netlist only, and branch coverage of release 1.4 is 97.7%.
- M1 and V1 change at 8 pin accesses, so a metal revision re-cuts seven
  masks from M1 to M4.
- The SRAM gates are sized before routing (review row C2), and slightly
  different tree settings moved setup by up to 20 ps and the hold buffers
  by up to 600 in earlier layouts.
- No power recovery by slack was run. 5,067 of the 5,925 hold buffers sit on
  scan inputs.
- No mutant draw with `--seed 2` was run.
