# Tuba-TLC

Tuba-TLC is the four-antenna transmitter-leakage IM3 canceller of the DFE
chip's receive path. For each antenna it keeps the history of the two
transmit carriers in a 256x64 SRAM, forms the basis signals
u3 = x1^2 conj(x2) and a decorrelated u5', filters them with adaptive
sign-data LMS FIRs of length 6, and subtracts the estimate from each receive
sample, one sample every four cycles. It is hardened flat on ASAP7 at
1.0 GHz with four SRAM macros and about 46,000 synthesized cells. Release
1.2 clocks each SRAM and most registers only in the cycles that use them.

<img src="doc/layout.png" alt="Routed layout" width="400">

**Status: SIGNOFF PASS for release 1.2** in run `final12`: `make signoff`
in a fresh clone of commit `6b35915` with an empty `build/` and home folder,
52 min, gave SIGNOFF PASS with 30 checks and the record compared, and passed
all 12 of the project's own steps, on 22.66 mW of workload power against the
goal of 28.0 mW. Its layout equals that of run `fresh12` byte for byte. The
release run `rel12` passed `signoff run --release` on that build with 30
checks and nothing open. Figures
are in `runs/signoff.csv` and [runs/015_release_1_2.rst](runs/015_release_1_2.rst).
`make ci` passed in a fresh clone of the same commit with an empty home
folder: 13 passed, 0 failed, in 11 min 18 s. `make signoff` in a fresh clone
of the release commit `1928e64` with an empty `build/` and home folder (run
`relcheck12`, 44 min) rebuilt the same layout byte for byte and gave SIGNOFF
PASS with the record compared and all 12 own steps passed, and `make ci` in
a fresh clone of it passed 13 of 13 in 10 min 12 s.

## Targets

Figures come from release 1.2 in run `fresh12`, whose layout run `final12`
rebuilt byte for byte with the same figures, except where a row names
another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C, hold at FF | setup +46.9 ps (func, SS), hold +12.7 ps (func, FF) | sign-off `fresh12` |
| Scan shift | 100 MHz | setup +830.7 ps (SS), hold +12.7 ps (FF) | sign-off `fresh12` |
| Outline | 4:3 at 52% starting utilization, frozen at 21,018 um2 | die 167.40 x 125.55 um (21,017 um2), core 163.08 x 122.31 um, 51.5% | sign-off `fresh12` goals, floorplan report |
| Signal layers | M2 to M7, M8 and M9 power only | no signal wire above M7 | sign-off `fresh12` routing, floorplan check |
| SLVT share | at most 25% of cells | 5.6% (3,041 of 54,759, spare cells left out) | `make slvt-share` in `fresh12` |
| Static IR drop | at most 3% per rail, 1.5 mW per SRAM | 0.19% (1.32 mV) | sign-off `fresh12` ir |
| Power | at most 28.0 mW on the workload at TT | 22.66 mW (release 1.1: 38.69 mW) | sign-off `fresh12` power |
| Latency, RX port to cleaned port | at most 4 cycles | 2 cycles | bench, workload run |
| Adaptation loop | at most 16 cycles | bit-exact with one antenna's beats 16 cycles apart | bench, workload run |
| Throughput | one RX beat every 4 cycles (245.76 Msps) | 4 cycles, 250 Msps | bench, workload run |
| Cells | about 50,000, at most 100,000 | 45,797 synthesized, 55,487 placed (728 of them spare cells) | sign-off `fresh12` |
| Register-file port slack | table from the signed-off database at SS | every port met; worst read port +96.9 ps (LMS window entry, bank 2), worst write port +90.0 ps (tap write, bank 2) | port-slack view of `fresh12`, on sign-off's parasitics |

The bench (12 runs and one extra test-mode run), coverage (100% of lines and
branches), mutants (30 of 30 and 20 of 20 with the extra run, 19 of 20 in
control logic with the locked bench alone), gate-level simulation,
equivalence, crossings, DRC (no rule beyond a stock block's), LVS, the clock
checks and the frozen comparison of the hold ECO pass in `fresh12`. Paths
and power that touch the SRAMs rest on their typical-only views, so those
figures are estimates.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off,
and the design tools and kit listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the RTL, bench, coverage and mutants; the test-mode run on RTL without the reset bypass, which must fail; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan, scan and SLVT checks |
| `make gds` | synthesis, floorplan, scan, placement with the spare cells, clock tree, routing, the hold ECO on the routed layout, fill and GDS under `build/flow/` |
| `make signoff` | from a clean checkout: the GDS, the hand-off views, the whole sign-off run and the project's own scripts (scan shift, four-state reset simulation, SLVT share, port-slack view, floorplan and scan check, views check, timing models against port slack, placement table, worst paths, views against release 1.1's and that comparison on a faulty LEF); `SIGNOFF_FLAGS='--record'` renews `runs/signoff.csv` |
| `make views` | the hand-off views under `build/views/`: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC for each mode and corner, port-slack table |
| `make views-compare` | release 1.2's views beside release 1.1's, which it rebuilds in a clone of the release 1.1 commit under `build/release11/` (or takes from `RELEASE11_VIEWS`) |
| `make placement-picture`, `make placement-table` | `doc/placement.png` and the placement table from the routed DEF |
| `make views-check-fails`, `make worst-paths-fails`, `make views-compare-fails` | the views, worst-path and views comparison checks on faulty inputs, which must fail |
| `make scan-sim`, `make xprop-sim` | scan shift through all eight chains, and the four-state reset simulation |
| `make grade-bench`, `make grade-bench-fails` | the bench's 12 runs at the 1.1 GHz grade's 909 ps on vectors written for that period under `build/grade_bench/`, and the config run on the locked vectors at 909 ps, which must fail |
| `python3 model/gen_vectors.py` | regenerates the bench's vectors in `tests/cases/` from the reference model |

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

`make views` gives the hand-off views under `build/views/`:

| File | View |
|---|---|
| `tuba_tlc.gds` | layout |
| `tuba_tlc.lef` | LEF abstract |
| `tuba_tlc_SS.lib`, `tuba_tlc_FF.lib` | timing models at SS and FF |
| `tuba_tlc.v` | final netlist |
| `tuba_tlc_SS.spef`, `tuba_tlc_FF.spef` | parasitics |
| `sdc/tuba_tlc_{func,shift}_{SS,FF}.sdc` | constraints with resolved port delays |
| `tuba_tlc_port_slack.txt` | register-file port slack from the signed-off database |

`make views-check` reads them at a top with two blocks, and the integration
notes give their use.

## Release 1.2

Release 1.2 has release 1.1's function and is a new layout of it in the same
outline and with the same pins. It gates the clock of each SRAM to its access
cycles and puts the held registers and the pipeline stages of the transmit
intake, basis generator, receive path, crossings, sequencer and register
file behind gates of their own (40 new gates and the four SRAM gates), which
took the workload's power from 38.69 to 22.66 mW. It also carries 728 spare
cells in 56 groups (59.6 um2) for metal-only changes, and takes the ``ID``
register's version byte from tie cells behind a wrapper, which still read
version 1. The specification's Clock gating and test, Clocking and power and
Floorplan sections give the design, run 014 the power budget and run 015
the before-and-after table.

Release 1.2 is the commit whose message begins "Release 1.2". Its design
files are those of commit `6b35915`, which runs `final12` and `rel12`
signed off. The RTL of release 1.2 is frozen at commit `1918c3c`. A later change to
`rtl/` needs a reason from a report, a review or a failing test.

Run `fresh12` (record 015), the first `make signoff` of a fresh clone, gave
SIGNOFF PASS, and ten of its twelve own steps passed. The four-state reset
simulation lacked the models of the version's tie cells, and the comparison
with release 1.1's views expected the same Liberty tables. Commits `9510d60`
and `6b35915` fix both. Run `final12` then rebuilt the same layout from a
fresh clone of `6b35915`, with release 1.1's views rebuilt from its release
commit, and passed the sign-off run and all 12 own steps. The LEF abstract
is identical to release 1.1's, and the integration notes (Release 1.2) give
how far the timing models, constraints and port slack moved.

Closed for release 1.2: every target of the specification, the power goal,
every check of the sign-off command with the frozen outline, and every
project script of `make signoff`. Open: the known points below, none of them
a check of the sign-off command or of the project's scripts.

## Earlier releases

Release 1.0 is the commit whose message begins "Release 1.0" (`1a91acd`) and
release 1.1 the one whose message begins "Release 1.1" (`b8c48ef`). Release
1.1 was a functional ECO of release 1.0's routed layout, and its release
commit builds both. Their run records are 011 to 013. The lock of this
commit holds release 1.1's vectors and the power goal, so a clone of an
earlier release beside it fails the lock check. To rebuild one, clone it
into a folder of its own, where sign-off finds no lock, check out the
release commit, and run `make signoff` with an empty `build/`, as run
`relcheck11` did for release 1.1 (both layouts byte for byte, SIGNOFF PASS
for both configurations). `make views-compare` does the same for release
1.1's views.

## Open items

Nothing that the sign-off command judges is open. These points are known and
left as they are:

| Item | State |
|---|---|
| Clock latency | the mean clock arrival at the registers is 233.5 ps at SS and 147.1 ps at FF, 3.2 and 9.8 ps above release 1.1's, inside the 10 ps that the top's balance allows but near it at FF; with 85% of the registers behind gates the tree builder's latency rose by 20 ps, and BUFx16f and BUFx24 on the trunk took most of it back (run 015) |
| Hold margin at FF | +12.7 ps after the 8 ps uncertainty, against +14.5 ps in release 1.1; the ECO stage repairs to 15 ps on the flow's extraction |
| Hold buffers | 6,176 against 5,256 in release 1.1, so budget item S8 (fewer hold buffers) was not met; the buffers take about 0.3 mW, and the clock skew rose from 17.9 to 34.4 ps with the gated branches |
| Cell sizes | no power recovery by slack after closure was run; the budget was met without it |
| Mutants of the locked bench | 19 of 20 in control logic: the load condition of antenna 3's history behind its gate shows only in test mode, which the extra test-mode bench catches but which does not count at a release |
| Test-mode bench | it checks the data of the cleaned beats only where the estimate is zero, because in test mode every slot writes the taps |
| Gate enables in scan | every gate's test enable is `test_mode`, so no scan capture exercises a functional enable (review row Q5) |
| Four-state simulation | `scan_out` in test mode is checked after a scan load, not right after reset, because the last flip-flop of a chain holds data that no reset clears |
| Mutants of another draw | a draw with `--seed 2` was not run for release 1.2 |
| Timing models | the clock-to-output arcs carry no late derate, so the top applies its own 5% OCV (integration notes) |
| SRAM views | typical only, so SRAM paths, power and drop are estimates |
| Release number | the `ID` register reads version 1 in release 1.2, because the locked bench expects it; a metal-only change of one tie connection sets it |
| Long transmit stall | if a transmit stream stops while its receive stream runs on for about 65,000 beats, d wraps below 258 and old words are read without a new flag; the flag was set before, and the antenna needs a re-anchor (review row E4) |
