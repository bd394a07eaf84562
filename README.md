# Tuba-TLC

Tuba-TLC is the four-antenna transmitter-leakage IM3 canceller of the DFE
chip's receive path. For each antenna it keeps the history of the two
transmit carriers in a 256x64 SRAM, forms the basis signals
u3 = x1^2 conj(x2) and a decorrelated u5', filters them with adaptive
sign-data LMS FIRs of length 6, and subtracts the estimate from each receive
sample, one sample every four cycles. It is hardened flat on ASAP7 at
1.0 GHz with four SRAM macros and about 47,000 synthesized cells.

<img src="doc/layout.png" alt="Routed layout" width="400">

**Status: SIGNOFF PASS for release 1.0 and release 1.1** in run `clean2`:
`make signoff` in a fresh clone of commit `cbe47bf` with an empty `build/`
and home folder. It rebuilt release 1.0 byte for byte and its functional ECO
(release 1.1), gave SIGNOFF PASS for both sign-off configurations (29 checks
each), and passed all of the project's own steps on both layouts (10 and
11). Its figures are in `runs/signoff.csv` and
[runs/013_release_1_1.rst](runs/013_release_1_1.rst). `make ci` passed in a
fresh clone of the same commit with an empty home folder: 15 passed, 0
failed, in 12 min 3 s. Release 1.0 was first signed off in the closure run
`clean1` ([runs/011_closure.rst](runs/011_closure.rst)).

## Targets

Figures come from release 1.1 in run `clean2`, except where a row names
another source. Release 1.0 gave the same figures in `clean2` and in the
closure run `clean1`, apart from its 46,768 synthesized and 54,550 placed
cells.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C, hold at FF | setup +45.4 ps (func, SS), hold +14.5 ps (func, FF) | sign-off `clean2` |
| Scan shift | 100 MHz | setup +827.3 ps (SS), hold +14.5 ps (FF) | sign-off `clean2` |
| Outline | 4:3 at 52% starting utilization, frozen at 21,018 um2 | die 167.40 x 125.55 um (21,017 um2), core 163.08 x 122.31 um, 51.8% | sign-off `clean2` goals, floorplan report |
| Signal layers | M2 to M7, M8 and M9 power only | no signal wire above M7 | sign-off `clean2` routing, floorplan check |
| SLVT share | at most 25% of cells | 11.2% (6,096 of 54,551) | `make eco1-slvt-share` in `clean2` |
| Static IR drop | at most 3% per rail, 1.5 mW per SRAM | 0.27% (1.92 mV) | sign-off `clean2` ir |
| Latency, RX port to cleaned port | at most 4 cycles | 2 cycles | bench, workload run |
| Adaptation loop | at most 16 cycles | bit-exact with one antenna's beats 16 cycles apart | bench, workload run |
| Throughput | one RX beat every 4 cycles (245.76 Msps) | 4 cycles, 250 Msps | bench, workload run |
| Cells | about 50,000, at most 100,000 | 46,262 synthesized (the patched RTL), 54,551 placed | sign-off `clean2` |
| Register-file port slack | table from the signed-off database at SS | every port met; worst read port +102.1 ps (LMS window entry, bank 2), worst write port +96.7 ps (tap write, bank 1) | port-slack view of `clean2`, on sign-off's parasitics |

The bench (12 runs), coverage (100% of lines and branches), mutants (30 of
30 and 20 of 20 in the default draw), gate-level simulation, equivalence,
crossings, the frozen comparison of each ECO, DRC (no rule beyond a stock
block's), LVS, power (38.7 mW on the workload at TT) and the clock checks
pass for both releases in `clean2`. Paths
and power that touch the SRAMs rest on their typical-only views, so those
figures are estimates.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off,
and the design tools and kit listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the RTL, bench, coverage and mutants; sign-off of release 1.1's patched sources and bench; the release 1.1 `core_reset` run on the release 1.0 RTL and the test-mode run on RTL without the reset bypass, which must both fail; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan, scan and SLVT checks |
| `make gds` | synthesis, floorplan, scan, placement, clock tree, routing, the hold ECO on the routed layout, fill and GDS under `build/flow/` |
| `make signoff` | both releases from a clean checkout: for release 1.0 (`make signoff-release`) the GDS, the hand-off views, the whole sign-off run and the project's own scripts (scan shift, four-state reset simulation, SLVT share, port-slack view, floorplan and scan check, views check, timing models against port slack, placement table, worst paths); then the same for release 1.1 (`make signoff-eco1`, with its equivalence, the views compared and the patch script on an unchanged netlist); `SIGNOFF_FLAGS='--record'` renews `runs/signoff.csv` |
| `make eco1`, `make eco1-views` | release 1.1: the patched sources and vectors, their synthesis, the logic patch, the ECO on release 1.0's routed layout and its GDS under `build/eco1/`, and its hand-off views under `build/eco1/views/` |
| `make views` | the hand-off views under `build/views/`: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC for each mode and corner, port-slack table |
| `make placement-picture`, `make placement-table` | `doc/placement.png` and the placement table from the routed DEF |
| `make views-check-fails`, `make worst-paths-fails` | the views and worst-path checks on faulty inputs, which must fail |
| `make scan-sim`, `make xprop-sim` | scan shift through all eight chains, and the four-state reset simulation |
| `python3 model/gen_vectors.py` | regenerates the bench's vectors in `tests/cases/` from the reference model (release 1.1's come from the patched copy in `build/eco1/`) |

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

Closed for release 1.0: every target of the specification and every check
of the sign-off command, with the frozen outline, and every project script of
`make signoff`.

## Release 1.1

Release 1.1 changes one rule: `HISTORY_MISS[a]` is set only when the
generator reads a beat 258 or more behind the antenna's newest one, which no
history can hold (overwritten, not arrived yet, or beyond reach). Start-up
reads of beats from before the first transmit beat since the core reset give
a zero sample and no longer set it, so the bring-up step that cleared the
flags is gone. The specification's History section and the interface
document give the rule.

The change is a functional ECO on release 1.0's routed layout after its hold
ECO, and release 1.0 stays buildable byte for byte from the same checkout.
The RTL, model and `core_reset` vectors are the patch
`eco/history_miss.patch`, which `make eco1` applies to a copy in
`build/eco1/`. The resynthesized copy is compared with the routed netlist,
the changed logic (the next state of `events[3:0]`) is copied into the
database as six gates in free sites, five gates that it replaces are
removed, no other cell moves, and 38 nets are routed again. It has its own
sign-off configuration, `signoff/tuba_tlc_eco1.toml`, with the same limits,
a `[frozen]` table against release 1.0's routed layout and goals on the size
of the change ([runs/013_release_1_1.rst](runs/013_release_1_1.rst)).

`make eco1-views` gives release 1.1's views under `build/eco1/views/`, with
the same names as release 1.0's. Its LEF is identical, and its timing models
and constraints differ from release 1.0's by less than half a picosecond, so
the top needs no change (integration notes, Release 1.1).

Release 1.1 is the commit whose message begins "Release 1.1". Its design
files rebuild the layout that run `clean2` signed off from a fresh clone of
commit `cbe47bf`, byte for byte, and the release run `rel11` passed
`signoff run signoff/tuba_tlc_eco1.toml --release` on that build with
nothing open: 30 checks, the record among them
([runs/013_release_1_1.rst](runs/013_release_1_1.rst)). `make signoff` in a
fresh clone of the release commit `b8c48ef` with an empty `build/` and home
folder (run `relcheck11`) rebuilt both layouts byte for byte and gave
SIGNOFF PASS for both configurations, 30 checks each with every figure equal
to `runs/signoff.csv`, and passed all 10 and 11 of the project's steps.
`make ci` passed in a fresh clone of the release commit with an empty home
folder: 15 passed, 0 failed, in 14 min 18 s.

Closed for release 1.1: every target of the specification and every check of
the sign-off command in its own configuration, with its frozen table and its
goals on the size of the change, and every project script that judges its
layout. Open for both releases: the known points in the table of open items
below, each with its reason. None of them is a check of the sign-off command
or of the project's scripts, and all stay listed.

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
| Start-up flags of release 1.0 | release 1.0 sets `HISTORY_MISS` while an antenna's history fills after a reset, and software clears it; release 1.1 sets it on real misses only |
| Release number | the `ID` register reads version 1 in both releases, so software cannot tell 1.1 from 1.0 by register |
| Long transmit stall | if a transmit stream stops while its receive stream runs on for about 65,000 beats, d wraps below 258 and old words are read without a new flag; the flag was set before, and the antenna needs a re-anchor (review row E4) |
