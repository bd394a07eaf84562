Run 013: release 1.1, functional ECO of the history-miss flag
=============================================================

Release 1.0 set ``HISTORY_MISS`` on every start-up read, the reads of beats
from before an antenna's first transmit beat that the generator makes while
the history fills after a core reset. Release 1.1 sets it only for reads 258
beats or more behind the newest one, which no history can hold (see the
specification, History). The change is carried out as an ECO on release
1.0's routed layout after its hold ECO (``build/flow/11_eco.odb``), and the
frozen RTL, bench, model and flow scripts are not touched.

Rule
----

The first rule called a read a start-up read when d was below 2^15, at least
the written count, and the written count was below 511. The review of the
changed plan (row E1 of the design review) showed two cases that it let
through: a transmit stream that stops for 32,770 receive beats, and a
transmit stream 300 beats ahead of an antenna that anchored at a written
count of 1. The rule was changed to the one above before the ECO was signed
off. In the RTL it is one term: the flag takes ``~within_reach`` in place of
``~in_history``.

The extended ``core_reset`` run covers both sides of the rule: start-up reads
after a core reset and after a re-anchor leave the flag clear, and a delay
lowered past the newest beat, a stopped transmit stream, overwritten beats,
reads beyond reach at start-up and a read with the written count saturated
each set it. ``make bench-history-fails`` runs it on the release 1.0 RTL,
where it fails as it must:

.. code-block:: text

   ERROR [cycle 14534] APBR event 9875 address 020: expected data 00001010 mask ffffffff pslverr 0, seen data 0000101f pslverr 0
   ERROR [cycle 17004] APBR event 10206 address 020: expected data 00000000 mask ffffffff pslverr 0, seen data 0000000f pslverr 0
   bench-history-fails: PASS, the core_reset run failed on the release 1.0 RTL

Hand-edited copies of the new RTL, with each compare of ``within_reach``
inverted or stuck at 0 or 1, and with the old ``~in_history`` term, each
failed the run (simulator runs outside the repository).

Patch
-----

The patched RTL was synthesized (46,266 cells against 46,772 for release
1.0, since synthesis restructures the whole netlist). ``eco/logic_patch.py``
simulated both netlists on random register, SRAM and port values and
compared the next state of every register, SRAM input and output port: 9,427
points. With 4,096 uniform states it found no difference, because the
changed term needs the top seven bits of the distance to be zero. With state
words biased towards zeros and ones (16,384 states) it found exactly the four
inputs ``u_sequencer.events[3:0]/D``. It copied their new logic, reusing 12
nets of the layout whose values matched, and left five gates without a load.
On the release 1.0 netlist it finds no change and fails, as ``make
eco1-patch-fails`` shows.

Layout
------

``eco/layout.tcl`` applied the edit to ``11_eco.odb``, placed each new gate
at the centre of the cells that it joins and legalized the new gates with
every other cell locked, routed the changed nets incrementally and timed the
result on extracted wires. The margins held, so no repair ran. The flow's
own finishing stage (``flow/finish.tcl``) then filled the rows, wrote the
final database and checked the drop, as for release 1.0. In run ``clean2``
the ECO script still filled and finished by itself. It was then cut at the
routed layout so that the finishing stage serves both releases, and the
rebuild gave the same final DEF, netlist and GDS, byte for byte. The figures before and after come from the ECO script's
report and from the two sign-off runs of ``clean2`` below:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved (sign-off frozen)
     - start
     - 6, 5, 0, 0
   * - Nets rerouted (sign-off frozen; ECO script)
     - start
     - 38; 27
   * - Setup slack, func at SS (sign-off)
     - +45.4 ps
     - +45.4 ps
   * - Hold slack, func at FF (sign-off)
     - +14.5 ps
     - +14.5 ps
   * - Setup and hold on the flow's extraction (finishing stage)
     - +39.73 ps, +15.00 ps (start)
     - +39.60 ps, +15.00 ps
   * - Placed cells, cell area
     - 54,550, 7,998.8 um2
     - 54,551, 7,998.9 um2
   * - Power on the workload at TT, static drop
     - 38.69 mW, 0.27%
     - 38.69 mW, 0.27%
   * - Route and antenna violations after the ECO
     - 0, 0
     - 0, 0

The new gates are an OA21 at the top level and a NOR2 and four AO33 gates in
the sequencer. The removed ones are the four AO33 gates that formed the next
state of ``events[3:0]`` and the NOR2 that fed only them, which the
``[frozen]`` table of ``signoff/tuba_tlc_eco1.toml`` names under ``except``.

Sign-off
--------

A first sign-off of the ECO in the working checkout (run ``eco1a``, the
design of commit ``77a2d99``) passed 29 checks and failed only ``record``,
because ``runs/signoff.csv`` had no row for the new configuration yet. All
seven of the project's steps that it ran on the ECO layout passed. Two
earlier attempts of that run stopped on the make targets, not on the design:
the port-slack view asked for a placed database in the ECO's own folder, and
a second make call rewrote the patched sources while the first was reading
them. Both were fixed before ``eco1a``.

Run ``clean2`` is ``make signoff SIGNOFF_FLAGS='-j 8 --record'`` in a fresh
clone of commit ``cbe47bf`` with an empty ``build/`` and home folder. It took
74 minutes. It rebuilt release 1.0 with the same synthesized netlist, routed
DEF, final DEF and GDS, byte for byte, as the working checkout, and the ECO
with the same edit script, final DEF and GDS. Both configurations passed:

.. code-block:: text

   == summary of release 1.0
   signoff-run            passed   1554 s
   ...
   worst-paths            passed    328 s
   SIGNOFF PASS tuba_tlc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   10 passed, 0 failed
   PASS  frozen       7 of 7 items passed, 324 s
   PASS  goals        9 of 9 items passed, 0 s
   == summary of release 1.1
   eco1-signoff-run       passed   1452 s
   eco1-equivalence       passed     40 s
   eco1-scan-sim          passed     25 s
   eco1-xprop-sim         passed     25 s
   eco1-slvt-share        passed     45 s
   eco1-check-floorplan   passed    152 s
   eco1-port-slack-view   passed     63 s
   eco1-views-check       passed     66 s
   eco1-views-compare     passed     31 s
   eco1-views-compare-fails passed     21 s
   eco1-patch-fails       passed     26 s
   SIGNOFF PASS tuba_tlc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   11 passed, 0 failed

``record`` was not judged because the run wrote the figures. The new rows of
``runs/signoff.csv`` under ``tuba_tlc_eco1`` come from this run. The rows of
``tuba_tlc`` are unchanged. The release 1.1 goals held: 6 cells added (at most
8), 5 removed (at most 5), none moved, 38 nets rerouted (at most 40). The
views comparison gave:

.. code-block:: text

   tuba_tlc.lef                       identical, 250 pins
   tuba_tlc_SS.lib                    27269 numbers differ, largest by 0.390 (pin tx_tvalid, related pin clk_core)
   tuba_tlc_FF.lib                    23945 numbers differ, largest by 0.180 (pin tx_tuser[0], related pin clk_core)
   sdc/tuba_tlc_func_SS.sdc           14 numbers differ, largest by 0.020 (#   pclk)
   tuba_tlc_port_slack.txt            15 ports, largest change +0.1 ps at ('mac_tap[95:64]', 'read'), worst 96.7 ps before and 96.7 ps after

Release run
-----------

Run ``rel11`` is ``signoff run signoff/tuba_tlc_eco1.toml --release -j 8`` on
the build of ``clean2``, with the recorded ``runs/signoff.csv``. It took 33
minutes and passed every release bar with nothing open:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 601 s
   PASS  mutants      2 of 2 items passed, 1994 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tuba_tlc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Check of the release commit
---------------------------

Run ``relcheck11`` is ``make signoff SIGNOFF_FLAGS='-j 8'`` in a fresh clone
of the release commit ``b8c48ef`` with an empty ``build/`` and home folder,
so the record was compared for both configurations. It took 96 minutes. It
rebuilt the final DEF and GDS of both releases byte for byte, and ended:

.. code-block:: text

   SIGNOFF PASS tuba_tlc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   10 passed, 0 failed
   SIGNOFF PASS tuba_tlc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   11 passed, 0 failed

``make ci`` in another fresh clone of the release commit, with an empty home
folder and beside that run, gave 15 passed, 0 failed, in 14 min 18 s.

Unchecked: mutants of the ECO configuration were drawn with the default seed
only. The hand-edited RTL variants of the history rule ran in the simulator
outside the repository, not in a make target.
