# Tuba-TLC

Tuba-TLC is the four-antenna transmitter-leakage IM3 canceller of the DFE
chip's receive path. For each antenna it keeps the history of the two
transmit carriers in a 256x64 SRAM, forms the basis signals
u3 = x1^2 conj(x2) and a decorrelated u5', filters them with adaptive
sign-data LMS FIRs of length 6, and subtracts the estimate from each receive
sample, one sample every four cycles. It is hardened flat on ASAP7 with four
SRAM macros and about 48,000 synthesized cells, in one layout that serves
the specification's 1.0 GHz and a 1.1 GHz speed grade (clk_core at 909 ps).
Each SRAM and most registers are clocked only in the cycles that use them.

<img src="doc/layout.png" alt="Routed layout" width="400">

**Status of release 1.3: SIGNOFF PASS at 1.0 GHz, not signed off at the
1.1 GHz grade.** Run `final13`, `make signoff` in a fresh clone of commit
`d0c25e7` with an empty `build/` and home folder (54 min), rebuilt the
layout of runs `r1000` and `r1100` byte for byte. At 1.0 GHz it gave
SIGNOFF PASS with the record compared, +111.6 ps of setup at SS and
23.13 mW on the workload, and the release run `rel13` passed `signoff run
--release` on that build with 30 checks and nothing open. At 909 ps every
check of the layout, timing, power and constraints passes (+40.0 ps of
setup, 24.75 mW, 275 Msps), and the verdict is SIGNOFF OPEN only because six
of the twelve locked bench runs, which time the crossings of a configuration
set or a reset for clk_core at 1.0 ns, fail at 909 ps on the cleaned beats
after such a crossing, with coverage, mutants and the netlist runs that need
them. Those items are listed in `signoff/pending`, and `make grade-bench`
stands in: the locked testbench passes all twelve runs at 909 ps on vectors
that the project's generator writes for that period. The grade's release run
`rel13g` failed on those items alone (26 checks passed, the lock and the
record among them). 14 of the 15 steps of `make signoff` passed; the one
that failed is the grade's sign-off, on that verdict. `make ci` passed in a
fresh clone of commit `82aa67d` with an empty home folder: 19 passed, 0
failed, in 13 min 12 s. `make signoff` in a fresh clone of the release
commit `e85971e` beside the lock (run `relcheck13`, 53 min) rebuilt the same
layout byte for byte with the same verdicts, SIGNOFF PASS with 30 checks at
1.0 GHz, and `make ci` in a fresh clone of it passed 19 of 19 in 15 min
15 s. Figures are in `runs/signoff.csv` and
[runs/017_release_1_3.rst](runs/017_release_1_3.rst).

## Targets

Figures come from runs `r1000` (1.0 GHz) and `r1100` (909 ps) on the one
layout of release 1.3, whose figures run `final13` repeated, except where a
row names another source.

| Target | Limit | 1.0 GHz | 1.1 GHz grade (909 ps) | Source |
|---|---|---|---|---|
| Clock | setup at SS 0.63 V 100 C, hold at FF | setup +111.6 ps, hold +13.8 ps (func) | setup +40.0 ps, hold +13.8 ps (func) | sign-off `slack` |
| Port budgets | TX in 45%, RX in and cleaned out 65% of the period | 450 and 650 ps | 409.05 and 590.85 ps | sign-off `sdc` |
| Scan shift | 100 MHz | setup +833.7 ps (SS), hold +13.8 ps (FF) | setup +742.7 ps, hold +13.8 ps | sign-off `slack` |
| Outline | frozen 4:3 die of 21,017 um2 | die 167.40 x 125.55 um, core 163.08 x 122.31 um, 56.0% of the core | the same layout | sign-off `frozen`, goals |
| Pins | release 1.2's | LEF pins identical to release 1.2's | the same LEF | `make views-compare` |
| Signal layers | M2 to M7, M8 and M9 power only | no signal wire above M7 | the same | sign-off `routing`, floorplan check |
| SLVT share | at most 25% of cells | 12.2% (6,859 of 56,128, spare cells left out) | the same layout | `make slvt-share` |
| Static IR drop | at most 3% per rail, 1.5 mW per SRAM | 0.18% (1.28 mV) | 0.20% (1.41 mV) | sign-off `ir` |
| Power | at most 28.0 mW on the workload at TT | 23.13 mW (release 1.2: 22.66 mW) | 24.75 mW | sign-off `power` |
| Latency, RX port to cleaned port | at most 4 cycles | 2 cycles | 2 cycles | bench, workload run |
| Adaptation loop | at most 16 cycles | bit-exact with one antenna's beats 16 cycles apart | the same in the workload run; six locked runs open (Status) | bench |
| Throughput | one RX beat every 4 cycles | 250 Msps (at least 245.76) | 275.03 Msps (at least 275) | bench, goals |
| Cells | about 50,000, at most 100,000 | 47,891 synthesized (`synth_cells`), of which 47,685 logic cells (`logic_cells`, buffers and ties aside); 56,908 placed, 780 of them spare cells | the same netlist | sign-off `size`, figures |
| Register-file port slack | every port met, from the signed-off database | worst read and write port +177.8 ps (bank 2) | worst read and write port +86.8 ps (bank 2) | port-slack view of each run |
| Clock latency | mean arrival within 10 ps of release 1.2's 233.5 ps (SS) and 147.1 ps (FF) | 239.5 ps and 148.0 ps | the same tree | sign-off `clocks` |
| Clock skew | | 23.4 ps, port skew 14.8 ps (release 1.2: 34.4 and 22.4 ps) | the same tree | sign-off `clocks` |
| Hold buffers | fewer than release 1.2's 6,176 | 5,925 | the same layout | final DEF |

The two cell counts of release 1.2 were 45,941 synthesized cells
(`synth_cells` of run `fresh12` in `runs/signoff.csv`) and 45,797 logic
cells, buffers and ties aside (`logic_cells`, which the size check gave as
"45797 of the 100000 cells planned" on the same netlist rebuilt from
release 1.2's commit, run `size12`); the targets table of release 1.2 gave
the second under the first's name.

At 1.0 GHz the bench (12 runs and one extra test-mode run), coverage (100%
of lines and branches), mutants (30 of 30, and 19 of 20 in control logic),
gate-level simulation, equivalence,
crossings, DRC (no rule beyond a stock block's), LVS, the clock checks and
the frozen comparison of the hold ECO pass in `r1000`. Paths and power that
touch the SRAMs rest on their typical-only views, so those figures are
estimates.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off,
and the design tools and kit listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: the grade's design file against `design.json`; sign-off of the RTL, bench, coverage and mutants under both configurations; the test-mode run on RTL without the reset bypass, which must fail; the bench at the grade on the grade's vectors and on the locked ones, which must fail; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off under both configurations; the floorplan, scan and SLVT checks |
| `make gds` | synthesis at 909 ps, floorplan, scan, placement with the spare cells, clock tree, routing, the hold ECO on the routed layout, fill and GDS under `build/flow/` |
| `make signoff` | from a clean checkout: the GDS, the hand-off views of both grades, the whole sign-off run under each configuration and the project's own scripts (the grade's bench and its failing case, scan shift, four-state reset simulation, SLVT share, port-slack views, floorplan and scan check, views check, timing models against port slack, placement table, worst paths, views against release 1.2's and that comparison on a faulty LEF); `SIGNOFF_FLAGS='--record'` renews `runs/signoff.csv` |
| `make views` | the hand-off views under `build/views/`: GDS, LEF, SS and FF Liberty, netlist, SPEF, and for each grade the SDC of each mode and corner and the port-slack table |
| `make views-compare` | release 1.3's views beside release 1.2's, which it rebuilds in a clone of the release 1.2 commit under `build/release12/` (or takes from `RELEASE12_VIEWS`) |
| `make timing-groups`, `make failing-groups` | setup at SS and hold at FF of a sign-off run by unit (`GROUPS_RUN`), and the worst path of each failing group |
| `make placement-picture`, `make placement-table` | `doc/placement.png` and the placement table from the routed DEF |
| `make views-check-fails`, `make worst-paths-fails`, `make views-compare-fails` | the views, worst-path and views comparison checks on faulty inputs, which must fail |
| `make scan-sim`, `make xprop-sim` | scan shift through all eight chains, and the four-state reset simulation |
| `make grade-bench`, `make grade-bench-fails` | the bench's 12 runs at the 1.1 GHz grade's 909 ps on vectors written for that period under `build/grade_bench/`, and the config run on the locked vectors at 909 ps, which must fail |
| `python3 model/gen_vectors.py` | regenerates the bench's vectors in `tests/cases/` from the reference model; `--core-period 0.909 --output DIR` writes the grade's |

`build/` may be a link to a cache folder. The block is flat, so there is no
hierarchy to time flat across, and no flat-timing script.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan,
  budgets and clocking, and the placed register file
  ([doc/placement.png](doc/placement.png)).
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each.
- [doc/integration.rst](doc/integration.rst): notes for the chip's top level.
- [runs/](runs/): the table of layout runs and a record of each run that
  decided something.

## Hand-off views

`make views` gives the hand-off views under `build/views/`. One layout
serves both grades, so the GDS, LEF, netlist, timing models and parasitics
are shared, and the constraints and port-slack tables come for each grade:

| File | View |
|---|---|
| `tuba_tlc.gds` | layout |
| `tuba_tlc.lef` | LEF abstract |
| `tuba_tlc_SS.lib`, `tuba_tlc_FF.lib` | timing models at SS and FF, each written in a session of its own corner |
| `tuba_tlc.v` | final netlist |
| `tuba_tlc_SS.spef`, `tuba_tlc_FF.spef` | parasitics |
| `sdc/tuba_tlc_{func,shift}_{SS,FF}.sdc` | constraints at 1.0 GHz with resolved port delays |
| `sdc/tuba_tlc_1100mhz_{func,shift}_{SS,FF}.sdc` | the same at the 1.1 GHz grade |
| `tuba_tlc_port_slack.txt`, `tuba_tlc_1100mhz_port_slack.txt` | register-file port slack of each grade from the signed-off database |
| `tuba_tlc_liberty_slack.txt`, `tuba_tlc_1100mhz_liberty_slack.txt` | the timing model's interface slack at a top beside the block's, at each grade |

`make views-check` reads them at a top with two blocks, and the integration
notes give their use, with a section on the speed grades.

## Release 1.3

Release 1.3 has release 1.2's function in a new layout of the same outline
and pins, closed at a clk_core period of 909 ps and signed off at the
specification's 1.0 GHz and at the 1.1 GHz grade. It adds one RTL stage: the
sum over the MAC lanes takes two cycles (commit `5fe6fad`), so the estimate
is in place at the end of cycle 14 of the loop's 16, and the port-to-port
latency stays at 2 cycles. The RTL of release 1.3 is frozen at that commit.
The clock-tree stage hangs each SRAM gate beside the tree buffer that it
taps and sizes it to the macro's channel, moves the unit gates to the centre
of their registers and sizes the leaves to the mean arrival, which took the
skew from 34.4 to 23.4 ps and the hold buffers from 6,176 to 5,925 with the
mean arrival within 6.0 ps of release 1.2's. The configurations share
`signoff/tuba_tlc_common.toml`, and the constraints take the clk_core period
from each configuration. Run 016 is the grade's budget on release 1.2's
layout and run 017 the before-and-after table; the specification's Slot
schedule, Budgets, Clocking and power and Releases sections give the design,
and the design review the rows G1 to G5, S1 to S9 and C1 to C11.

Release 1.3 is the commit whose message begins "Release 1.3". Its design
files are those of commit `d0c25e7`, which run `final13` signed off, and the
RTL is frozen at `5fe6fad`.

Closed for release 1.3: at 1.0 GHz every target of the specification, the
power goal and every check of the sign-off command (runs `r1000`, `final13`
and the release run `rel13`); at the grade, every check of the layout, timing, power, constraints and clocks,
setup at SS, hold at FF, the port budgets, 275 Msps, 24.75 mW and the
port-slack table (run `r1100`). Open: the grade's six locked bench runs
that cross a configuration or a reset, with the coverage, mutants and
netlist runs that need them, so the grade's verdict is SIGNOFF OPEN and its
release run `rel13g` failed on them (see Open items).

## Earlier releases

Release 1.0 is the commit whose message begins "Release 1.0" (`1a91acd`),
release 1.1 the one whose message begins "Release 1.1" (`b8c48ef`) and
release 1.2 the one whose message begins "Release 1.2" (`1928e64`). Release
1.1 was a functional ECO of release 1.0's routed layout, and its release
commit builds both; release 1.2 was a new layout of release 1.1's function
with the SRAM and register clock gates and 728 spare cells, at 22.66 mW.
Their run records are 011 to 015. The lock of this commit holds the grade's
limits, so a clone of an earlier release beside it fails the lock check. To
rebuild one, clone it into a folder of its own, where sign-off finds no
lock, check out the release commit, and run `make signoff` with an empty
`build/`, as run `relcheck12` did for release 1.2 (the layout byte for byte,
SIGNOFF PASS with all 12 own steps). `make views-compare` rebuilds release
1.2's layout and views in such a clone under `build/release12/`; in run 017
that rebuild was timed again (run `groups12`) and gave release 1.2's
figures exactly.

## Open items

At 1.0 GHz nothing that the sign-off command judges is open. Under the
grade's configuration these items are open and listed in `signoff/pending`:

| Item | State |
|---|---|
| Grade's bench: `bank_reset`, `config`, `handshake_reset`, `pairing`, `silence`, `test_mode` | the locked vectors time each crossing of a configuration set or reset for clk_core at 1.0 ns against pclk at 10 ns; at 909 ps (910 ps in the testbench's 1 ps steps) a pclk cycle spans 11 clk_core cycles, so the set or reset reaches the core on another beat than the vectors expect, on the RTL and on both netlists; the same runs pass at 1.0 ns, and `make grade-bench` passes all 12 runs of the locked testbench at 909 ps on vectors written for that period; the grade's vectors would have to enter the lock to close them |
| Grade's coverage and mutants | they need a passing locked bench, so they stop at the first failing run; both are judged at 1.0 GHz on the same RTL and bench |

These points are known and left as they are:

| Item | State |
|---|---|
| Grade's release run | `signoff run --release` of the grade fails while the items above are open (run `rel13g`) |
| Clock latency | the mean arrival is 239.5 ps at SS and 148.0 ps at FF, 6.0 and 0.9 ps above release 1.2's, inside the 10 ps that the top's balance allows; the flow's final stage report reads 256.8 and 136.2 ps on its own parasitics, against 252.5 and 135.3 ps on release 1.2's layout |
| SRAM gate sizing | the SRAM gates and their pin buffers are sized on placement estimates before the leaves are resized and the layout is routed; the routed pins sit -6.7 to +2.0 ps from their channel flip-flops, and a later layout must be read again (review row C2) |
| Tree settings | tree settings that differ only slightly moved setup by up to 20 ps and the hold buffers by up to 600 between runs, so part of the gain of the leaf sizing and the gate moves lies inside that spread |
| Spare cells | 780 cells in 60 groups at release 1.2's rule, against 728 in 56 groups there, because the larger netlist fills four more tiles |
| Cell sizes | no power recovery by slack after closure was run; both grades meet the power goal without it |
| Mutants of the locked bench | 19 of 20 in control logic at 1.0 GHz: the load condition of antenna 3's history behind its gate shows only in test mode, which the extra test-mode bench catches but which does not count at a release |
| Test-mode bench | it checks the data of the cleaned beats only where the estimate is zero, because in test mode every slot writes the taps |
| Gate enables in scan | every gate's test enable is `test_mode`, so no scan capture exercises a functional enable (review row Q5) |
| Four-state simulation | `scan_out` in test mode is checked after a scan load, not right after reset, because the last flip-flop of a chain holds data that no reset clears |
| Mutants of another draw | a draw with `--seed 2` was not run for release 1.3 |
| Timing models | the clock-to-output arcs carry no late derate, so the top applies its own 5% OCV (integration notes) |
| SRAM views | typical only, so SRAM paths, power and drop are estimates |
| Release number | the `ID` register reads version 1 in release 1.3, because the locked bench expects it; a metal-only change of one tie connection sets it |
| Long transmit stall | if a transmit stream stops while its receive stream runs on for about 65,000 beats, d wraps below 258 and old words are read without a new flag; the flag was set before, and the antenna needs a re-anchor (review row E4) |
