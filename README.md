# Tuba-TLC

Tuba-TLC is the four-antenna transmitter-leakage IM3 canceller of the DFE
chip's receive path. For each antenna it keeps the history of the two
transmit carriers in a 256x64 SRAM, forms the basis signals
u3 = x1^2 conj(x2) and a decorrelated u5', filters them with adaptive
sign-data LMS FIRs of length 6, and subtracts the estimate from each receive
sample, one sample every four cycles. It is hardened flat on ASAP7 at
1.0 GHz with four SRAM macros and about 47,000 synthesized cells.

<img src="doc/layout.png" alt="Routed layout" width="400">

**Status: SIGNOFF PASS** in the closure run `clean1`: `make signoff` in a
fresh clone of commit `9de042f` with an empty `build/`, which rebuilt the
layout with its hold ECO and the hand-off views, passed the whole sign-off
run (29 checks, the frozen outline judged as a goal) and all ten of the
project's own steps. Its figures are in `runs/signoff.csv` and
[runs/011_closure.rst](runs/011_closure.rst). The release run `release1`
(`signoff run --release` on the same build) gave SIGNOFF PASS with no open
item. `make ci` passed in a fresh clone of commit `f00a9fc` with an empty
home folder: 13 passed, 0 failed, in 12 min 12 s.

## Targets

Figures come from the closure run `clean1`, except where a row names
another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C, hold at FF | setup +45.4 ps (func, SS), hold +14.5 ps (func, FF) | sign-off `clean1` |
| Scan shift | 100 MHz | setup +827.3 ps (SS), hold +14.5 ps (FF) | sign-off `clean1` |
| Outline | 4:3 at 52% starting utilization, frozen at 21,018 um2 | die 167.40 x 125.55 um (21,017 um2), core 163.08 x 122.31 um, 51.8% | sign-off `clean1` goals, floorplan report |
| Signal layers | M2 to M7, M8 and M9 power only | no signal wire above M7 | sign-off `clean1` routing, floorplan check |
| SLVT share | at most 25% of cells | 11.2% (6,096 of 54,550) | `make slvt-share` in `clean1` |
| Static IR drop | at most 3% per rail, 1.5 mW per SRAM | 0.27% (1.92 mV) | sign-off `clean1` ir |
| Latency, RX port to cleaned port | at most 4 cycles | 2 cycles | bench, workload run |
| Adaptation loop | at most 16 cycles | bit-exact with one antenna's beats 16 cycles apart | bench, workload run |
| Throughput | one RX beat every 4 cycles (245.76 Msps) | 4 cycles, 250 Msps | bench, workload run |
| Cells | about 50,000, at most 100,000 | 46,768 synthesized, 54,550 placed | sign-off `clean1` |
| Register-file port slack | table from the signed-off database at SS | every port met; worst read port +102.1 ps (LMS window entry, bank 2), worst write port +96.7 ps (tap write, bank 1) | port-slack view of `clean1`, on sign-off's parasitics |

The bench (12 runs), coverage (100% of lines and branches), mutants (30 of 30
and 20 of 20), gate-level simulation, equivalence, crossings, the frozen
comparison of the ECO, DRC (no rule beyond a stock block's), LVS, power
(38.7 mW on the workload at TT) and the clock checks pass in `clean1`. Paths
and power that touch the SRAMs rest on their typical-only views, so those
figures are estimates.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off,
and the design tools and kit listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the RTL, bench, coverage and mutants; the test-mode run on RTL without the reset bypass, which must fail; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan, scan and SLVT checks |
| `make gds` | synthesis, floorplan, scan, placement, clock tree, routing, the hold ECO on the routed layout, fill and GDS under `build/flow/` |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the whole sign-off run, and the project's own scripts (scan shift, four-state reset simulation, SLVT share, port-slack view, floorplan and scan check, views check, timing models against port slack, placement table, worst paths); `SIGNOFF_FLAGS='--record'` renews `runs/signoff.csv` |
| `make views` | the hand-off views under `build/views/`: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC for each mode and corner, port-slack table |
| `make placement-picture`, `make placement-table` | `doc/placement.png` and the placement table from the routed DEF |
| `make views-check-fails`, `make worst-paths-fails` | the views and worst-path checks on faulty inputs, which must fail |
| `make scan-sim`, `make xprop-sim` | scan shift through all eight chains, and the four-state reset simulation |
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

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0". Its design
files are those of commit `9de042f`, which the closure run `clean1` rebuilt
and signed off from a fresh clone, and the release run `release1` passed
`signoff run --release` on that build with nothing open
([runs/012_release.rst](runs/012_release.rst)). `make signoff` in a fresh
clone of the release commit `1a91acd` with an empty `build/` (run
`relcheck`) rebuilt the same layout byte for byte and gave SIGNOFF PASS with
every figure equal to `runs/signoff.csv`, and all ten of the project's steps
passed.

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

Closed: every target of the specification and every check of the sign-off
command, with the frozen outline, and every project script of `make signoff`.
Open: the known points in the table of open items below, each with its
reason. None of them is a check of the sign-off command or of the project's
scripts, and all stay listed.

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
| Hold margin at FF | +14.5 ps after the 8 ps uncertainty, from the ECO stage's 15 ps margin on the flow's extraction; 64 scan inputs lie between 14.5 and 15.0 ps on sign-off's |
| Four-state simulation | `scan_out` in test mode is checked after a scan load, not right after reset, because the last flip-flop of a chain holds data that no reset clears |
| Mutants of another draw | a draw with `--seed 2` catches 29 of 30 and 20 of 20, above the bar, since the `test_mode` run catches the lost test-mode bypass; the survivor writes a partial estimate two cycles before the full one, which only a dropped beat reads, so it shows in `clean_tdata` while `clean_tvalid` is low and nowhere else in functional mode; this rests on an argument from the RTL, not a proof ([runs/010](runs/010_test_mode_bench.rst)) |
| Cleaned samples in test mode | the open tap gates let every slot write the taps, so the `test_mode` run checks the resets with beats whose estimate is zero, and no run checks adapted estimates in test mode |
| Register file beside the lanes | every bank touches its own MAC lane, but MAC lane 2 lies in three parts, nearer bank 0 than bank 0's own lane by centroid; a region that kept it together cost 13 to 51 ps of setup at placement and was not adopted ([runs/011](runs/011_closure.rst)) |
| Timing models | the clock-to-output arcs carry no late derate, so the top applies its own 5% OCV (integration notes) |
| SRAM views | typical only, so SRAM paths, power and drop are estimates |
| Start-up flags | `HISTORY_MISS` is set while an antenna's history fills after a reset; the integration notes ask software to clear it |
