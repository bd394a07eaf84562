Tuba-TLC design review
======================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second set of cases was raised later against
the same plan. Each row gives the failing case, its severity, the fix (or the
reason for none) and the bench run or flow step that covers it. Bench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset with no beat accepted during it leaves every bank and lane
       gate closed, so the scan flip-flops (no asynchronous reset) keep their
       old taps, and the first beat after reset uses them.
     - high
     - The synchronized core reset opens every clock gate. The shortest reset
       pulse is two clk_core cycles.
     - ``core_reset``; four-state simulation after reset
   * - R2
     - With an antenna's taps frozen, a gate that closes for the whole slot
       also stops the windows and the MAC lanes, so later estimates are stale.
     - high
     - The tap freeze bit suppresses only that antenna's tap write, and the
       coefficient freeze bit only the update of c. Windows and lanes have
       their own gates.
     - ``config``
   * - R3
     - A step size that changes in the middle of a beat's four-cycle update
       splits the update, and a resend after a reset reaches the core at a
       pclk-dependent beat, so no single expected result exists.
     - high
     - Each beat applies the shadow set on arrival and uses it for its whole
       update and for the basis it starts. Status reports each antenna's apply
       point. The core is not ready after its reset until a set has loaded.
     - ``config``, ``core_reset``, ``bank_reset``
   * - R4
     - Counting pairs from the end of reset makes the right delay depend on the
       release cycle, and delays of 0 and 1 ask for beats that have not
       arrived.
     - high
     - Pairing is anchored at the antenna's first accepted receive beat, with
       the transmit count captured then, and the first two beats after the
       anchor are cleaned with a zero estimate and do not adapt.
     - ``pairing``, ``core_reset``
   * - R5
     - Advancing a whole window at one edge gives either the LMS lanes or the
       MAC lanes the wrong entries.
     - medium
     - The window advances one tap group per cycle, oldest first, and the MAC
       lanes read each group one cycle after the LMS lanes.
     - ``workload`` (random bases at full rate)
   * - R6
     - A lane gate open only during the slot strands the last products before
       a pause, so the next beat is cleaned with a stale estimate.
     - medium
     - Each lane's gate is open while any of its pipeline stages holds a valid
       beat.
     - ``realrate`` (pauses after a beat of each antenna)
   * - R7
     - A reset on one side of a configuration or status transfer delivers a
       mixed or stale word.
     - medium
     - The held word is stable while a transfer is open, and both ends of each
       handshake are reset by either reset, synchronized into their own clock.
     - ``handshake_reset``
   * - R8
     - The SRAM pins lie on the 42 um edge, so a pin-side check written from
       the short-edge wording would encode the wrong edge.
     - low
     - The left macro of each pair is mirrored (MY) and the right one is R0,
       so both pin edges face the pair's channel of at least 8 um.
     - floorplan check in CI
   * - R9
     - Choosing FIR_LENGTH after the first synthesis only to approach the
       cell estimate would add logic to reach a size.
     - medium
     - Not adopted. FIR_LENGTH is a functional parameter within the accepted
       range of 4 to 8, and the count at the first synthesis decides it.
     - run record of the first synthesis
   * - S1
     - A receive stream that starts before the transmit stream anchors on an
       empty history, and a transmit stream that restarts and skips beats
       leaves the pairing wrong for good.
     - high
     - An antenna anchors only once its transmit count is at least 1, and a
       re-anchor bit per antenna repeats the start-up on request.
     - ``silence``
   * - S2
     - With csgn(0) read from sign bits, zero basis samples drive the taps to
       full scale while the transmitter is silent.
     - high
     - csgn gives 0 for a zero component in both LMS stages, so taps and c
       hold during silence.
     - ``silence``
   * - S3
     - With 256 words and a delay of 255, a transmit beat that lands one beat
       early overwrites the word that the generator needs.
     - high
     - The two newest transmit beats of each antenna are kept in flip-flops
       (258 words), and the pairing offset is 4, so every delay has one beat of
       slack at both ends.
     - ``pairing``, ``realrate``
   * - S4
     - Unbounded counts turn negative after 2^31 beats, and the basis then
       stays zero.
     - medium
     - Counts are 16-bit and modular, history membership is judged by modular
       distance, and the written count saturates.
     - ``wrap``
   * - S5
     - A dropped receive beat makes the next beat use the dropped beat's
       estimate and window, so the pairing slips.
     - medium
     - After a dropped receive beat the next accepted beat of the antenna is a
       first beat: windows cleared, zero estimate, no adaptation, with the
       anchor kept.
     - ``pairing``

The changed plan (history of 258 beats, anchor and re-anchor rules, set
handling, resets, schedule, floorplan and budgets) was reviewed again by a
reviewer who saw only the requirements and the changed specification. Its
findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan did not say when a later transmit beat moves the flip-flop
       words or writes the SRAM, so a transmit beat one to three cycles after
       a receive beat could hand the generator the wrong word.
     - high
     - The specification fixes the SRAM write at cycle c + 2 of the transmit
       beat and states that the generator's word is the one named as the
       history stood at its receive beat. The RTL already selects it so.
     - ``pairing`` (the word at distance 0, 1, 2 and 257 with transmit
       beats at +0 to +3), ``realrate``
   * - C2
     - Two sets written back to back can both apply before one status set
       reports them, so the first apply point is never seen.
     - medium
     - Software waits for ``APPLIED`` to show a set before writing the next
       one when it needs every apply point (interface document).
     - ``config`` (writes spaced by the bench)
   * - C3
     - A re-anchor toggle written twice before the antenna's next beat is
       lost, and a bank reset re-anchors every antenna whose toggle was set.
     - medium
     - A re-anchor request rides in the next set only and the core holds it
       per antenna until the antenna's next beat.
     - ``pairing`` and ``silence`` (requests in two sets), ``bank_reset``
       (a bank reset after a request)
   * - C4
     - ``apb_pready`` and ``clean_tvalid`` can still be high at the first
       edge after a reset pin falls.
     - medium
     - Not changed in the design: gating the outputs by the asynchronous
       reset would put a pin-to-pin path into scan shift. The specification
       states that an access completing at that edge is lost with the
       registers it wrote.
     - ``bank_reset`` (``apb_pready`` checked between pclk edges)
   * - C5
     - The ready windows given after a core reset disagreed and were one
       value short.
     - low
     - One window, the 23rd to 33rd clk_core edge after the pin rises.
     - ``core_reset``
   * - C6
     - ``TX_DROP`` did not name the antenna, so every antenna had to be
       re-anchored.
     - low
     - ``TX_DROP[a]`` at FLAGS[11:8], ``NOT_READY`` at [12].
     - ``apb_map`` (drops on antennas 1 and 3, beats before ready),
       ``pairing``
   * - C7
     - ``HISTORY_MISS`` is set at every start-up while the history fills.
     - low
     - Not adopted in release 1.0, whose bring-up sequence clears the flags
       once the history holds the delay. Release 1.1 sets the flag only on
       reads 258 beats or more behind the newest one, so start-up reads no
       longer set it (see the review of release 1.1 below).
     - ``core_reset`` of release 1.1, ``make bench-history-fails``
   * - C8
     - The one-beat slack of the history depends on the phase of an
       antenna's transmit and receive beats when the anchor is taken.
     - low
     - The integration notes ask for two cycles between an antenna's transmit
       and receive beats, or a check of the delay after a re-anchor.
     - integration notes
   * - C9 to C12
     - Ambiguities: the LMS lanes' stored terms, the bank's status copy
       during a core reset, the channel width against the halos, and two
       budget lines.
     - low
     - Each is settled in the specification.
     - specification

Closure review of the layout
----------------------------

The routed block that first passed sign-off (run 008) was read again as a
block owner reads it at a closure review. Its findings are below, with the
same columns. The closure record (run 011) holds the figures of the clean
rebuild that answers them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The bench held ``test_mode`` low, so the synchronizers' test-mode
       bypass was excluded from coverage, and a mutant that removes it
       survived the ``--seed 2`` draw.
     - low
     - A twelfth run releases both resets in test mode and expects
       ``apb_pready`` at the first pclk edge after ``presetn`` rises, and
       cleaned beats 16 and 20 cycles after ``rst_core_n`` rises. The
       coverage exclusion is gone.
     - ``test_mode``, ``make bench-test-mode-fails`` (run 010)
   * - L2
     - A mutant that writes a partial estimate two cycles before the full
       one survives the ``--seed 2`` draw.
     - low
     - Still open and listed. Only a beat of the same antenna 12 or 13
       cycles after its accepted beat reads the partial, and the 16-cycle
       rule always drops that beat, so the mutant changes ``clean_tdata``
       only while ``clean_tvalid`` is low, where the interface defines no
       value. The argument rests on the RTL and one simulation of the
       mutant, not on a formal proof.
     - seed-2 draw (run 010), README open items
   * - L3
     - In test mode every clock gate is open, so every slot writes the
       taps whatever the beat kind or freeze bit.
     - low
     - Not changed, because test mode serves scan. The ``test_mode`` run
       uses only beats whose estimate is zero, and no run checks adapted
       estimates in test mode.
     - ``test_mode``, README open items
   * - L4
     - Only timing-driven placement puts the register file beside its
       lanes, and no document shows where it landed.
     - medium
     - ``make placement-picture`` draws the placed units
       (``doc/placement.png``) and ``make placement-table`` gives each
       bank's and lane's box and the distances between them, in the
       specification's floorplan section. Bank 0 touches MAC lane 0, but
       MAC lane 2 lies nearer by centroid. A placement guide was tried
       (run 011).
     - ``make placement-table`` in ``make signoff``
   * - L5
     - The port-slack table was timed on the flow's extraction, not on what
       sign-off timed.
     - medium
     - The table is now a view, written from the signed-off layout with the
       sign-off run's own parasitics, with its sources on its first line and
       the sign-off run's slack for the worst read and write endpoint beside
       it.
     - ``make port-slack-view``, ``make views-check``
   * - L6
     - The run records gave WNS and hold but no paths.
     - low
     - ``make worst-paths`` takes the worst path of each group at SS setup
       and FF hold from the sign-off run's slack table and times each again
       on that run's database and parasitics. The closure record quotes
       them, with what to try next on the worst three.
     - ``make worst-paths`` in ``make signoff``, ``make worst-paths-fails``
   * - L7
     - Hold at FF was +8.7 ps after the 8 ps uncertainty, and 1,625
       endpoints lay within 15 ps, nearly all scan inputs.
     - medium
     - The ECO stage on the routed layout repairs hold to a 15 ps margin
       at FF on extracted wires, for 2,450 buffers (1.7% of cell area).
     - ``flow/eco.tcl`` in ``make gds`` (run 009), sign-off ``frozen``
   * - L8
     - The flow had no ECO stage.
     - medium
     - Stage ``11_eco`` runs between routing and fill. It changes nothing
       when both margins are met.
     - run 009
   * - L9
     - The GDS carried the time of writing, so a rebuild could not be
       compared with an earlier file.
     - low
     - The GDS is written without a timestamp.
     - run 011

Review of release 1.1
---------------------

The change of the history-miss rule and the ECO that carries it were
reviewed against the requirements and the changed plan alone. The first rule
called a read a start-up read when d was below 2^15, at least the written
count, and the written count was below 511. The review showed two cases that
it missed, and the rule was changed before the ECO was signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the first rule, a transmit stream that stops for 32,770 receive
       beats turns its misses into start-up reads, and a transmit stream 300
       beats ahead of an antenna that anchored at w = 1 reads d = 555 with
       no flag, though the pairing is 300 beats out.
     - medium
     - The flag is set by every read with d of 258 or more, which no
       history can hold. Start-up reads are those with d below 258 and at
       least the written count. The rule needs no count of 2^15 or 511.
     - ``core_reset`` of release 1.1, phases (a) to (g)
   * - E2
     - New gates come after the hold ECO, so the 15 ps hold margin could be
       lost on the changed paths.
     - medium
     - The ECO script times the changed layout on extracted wires and
       repairs to the flow's setup margin and the 15 ps hold margin when
       either is missed. It was not needed (worst hold at FF 15.00 ps).
     - ``eco/layout.tcl``, sign-off ``slack``
   * - E3
     - Comparing the netlists on random states locates the change but
       proves nothing, and test inputs were not stated.
     - low
     - The comparison only locates the logic to copy (scan inputs are left
       out, as in functional mode). The patched layout is proved equal to
       the resynthesized patched RTL by sign-off's ``equiv`` and to the
       patched RTL by ``rtl``, and by the equivalence checker in
       ``make eco1-equivalence``.
     - sign-off ``equiv``, ``rtl``
   * - E4
     - A transmit stall of about 65,000 receive beats wraps d below 258
       again, so old words are read without a flag.
     - low
     - Not changed: the flag is set long before, and it stays set until
       cleared. The plan tells you to re-anchor after the stall.
     - plan, History
   * - E5
     - ``make worst-paths`` failed when its own slack differed from
       sign-off's by more than 1 ps, which tested sign-off's timing.
     - low
     - The difference is printed beside sign-off's slack as information,
       and the script fails only on inputs that it cannot read or a group
       whose path it cannot find.
     - ``make worst-paths``, ``make worst-paths-fails``

Release 1.2 clock plan
----------------------

The plan of release 1.2 (SRAM clock gates, gated held registers and
pipeline stages, the power goal) was reviewed twice. Rows P1 to P5 come from
the review of the plan before the RTL was changed. Rows Q1 to Q8 come from a
review of the changed specification by a reviewer who saw only the
requirements and the specification, and worked the cases of reads after a
gate closes, a write and a read of one macro in adjacent cycles, the first
access after a core reset, a bank reset and a re-anchor, scan shift and
capture, and an APB change while a gate is open. It found those sound apart
from the rows below. Runs of the extra bench (``[[extra_bench]]``) do not
count at a release, so every row is covered by the locked runs, a layout
report or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The ICGx1 alone drives the macro's 25 fF clock pin with a rise time of
       about 187 ps at TT, against the 60 ps clock-pin slew limit (ICGx4
       still about 97 ps).
     - high
     - A BUFx4 between the gate and the macro pin, placed at the pin.
     - sign-off ``clocks``, ``electrical``
   * - P2
     - The clock-tree stage hung each macro pin on a copy of a leaf buffer.
       With a gate in the wrapper no leaf is found and the stage stops, or,
       left to the tree builder, the macro trails its inputs by the gate's
       delay and all 296 macro inputs lose hold.
     - high
     - The gate's clock pin is taken off the net before the tree is built
       and hung one stage above the nearest leaf, so gate and buffer stand in
       for two stages. Each stage report gives the macro pins against the
       channel flip-flops at both corners.
     - ``sram_clock`` lines of the stage reports; sign-off ``slack``
   * - P3
     - Part of the SRAM figure is the fixed 1.5 mW per macro, and cell
       leakage at TT is only 0.11 mW, so the goal had no budget and threshold
       swaps save nothing.
     - high
     - A budget by group from release 1.1's report, before any RTL change;
       threshold voltage is not a power item.
     - run 014, sign-off ``power``
   * - P4
     - Releases 1.0 and 1.1 fail the head's lock when rebuilt beside it.
     - medium
     - They are rebuilt in a fresh clone of their release commits, in a
       folder of their own.
     - README, Releases; ``make views-compare``
   * - P5
     - The bench already has the twelve runs that sign-off allows.
     - low
     - No new run. The gating is covered by the locked runs on the RTL and
       on both netlists, and by the scan shift simulation.
     - sign-off ``bench``, ``gatesim``; ``make scan-sim``
   * - Q1
     - The TX port register behind a gate opened by ``tx_tvalid`` is clocked
       a gate and a tree later than the other port registers, outside the
       30 ps window around the mean arrival.
     - high
     - The TX port register stays on the free clock. The saving given up is
       66 flip-flops at one cycle in four.
     - sign-off ``clocks`` (port skew)
   * - Q2
     - With ``write_data`` and the read stages behind gates, the channel
       flip-flops no longer arrive as leaves of the free tree, so a macro
       hung to match free leaves can miss them; hold of the read data into
       late capture flip-flops is not in the budget.
     - medium
     - The budget of the SRAM clock pins names both sides and is measured
       against the fenced flip-flops, gated or not. The leaf search passes
       only buffers, so a macro gate never hangs below another gate.
     - ``sram_clock`` lines of the stage reports; sign-off ``slack``
   * - Q3
     - The specification gave no power target and no budget, and the SRAM
       gates alone cannot reach 28.0 mW.
     - medium
     - The target and the groups are stated under Clocking and power, and
       the budget is in run 014.
     - sign-off ``power``, ``goals``
   * - Q4
     - ``anchored`` is clocked only on receive beats of its antenna, but the
       specification says that an antenna loses its anchor when a set with a
       re-anchor request arrives, so status would show the old anchor.
     - medium
     - No RTL change: the request waits in a register on the free clock and
       ``anchored`` changes at the antenna's next accepted beat, as in
       release 1.1. The interface now says that ``ANCHORED[a]`` shows the
       old anchor while the request waits.
     - ``core_reset``, ``pairing``
   * - Q5
     - Every gate's test enable is ``test_mode``, so no scan capture
       exercises a gate's functional enable.
     - low
     - Not changed: the plan drives every test enable from ``test_mode``,
       as for the lanes of release 1.0, and the project has no ATPG. The
       functional enables are covered by the locked runs and by mutants.
     - sign-off ``mutants``
   * - Q6
     - Resets said that every gate is open in reset, while the SRAM gates
       have no reset term.
     - low
     - The rule names the gates with flip-flops behind them.
     - specification, Resets
   * - Q7
     - Release 1.2 carries spare cells that the Floorplan section did not
       describe, and the placement table came from release 1.0's layout.
     - low
     - The spare cells are specified under Floorplan, and the placement
       table is drawn again from the release 1.2 layout.
     - ``make placement-table``
   * - Q8
     - The MAC lane gate was described as open while a stage holds a valid
       beat, which leaves out the read entering an empty lane.
     - low
     - Wording fixed; the RTL opens it for the entering read too.
     - ``workload``, ``realrate``

Release 1.3 speed grade
-----------------------

The plan of release 1.3 (one layout signed off at 1.0 GHz and at a 1.1 GHz
grade with clk_core at 909 ps) was reviewed twice. Rows G1 to G5 come from
the review of the plan before any change. Rows S1 to S9 come from a review
of the changed specification (the two-cycle sum over the lanes) by a
reviewer who saw only the requirements and the specification, and worked
the steady four-antenna rotation, the shared sum stages of successive
beats, gaps of four and five cycles, the loop count, the order of carry and
rounding, the generator's staged sample, first and second beats, dropped
beats and re-anchors, unanchored beats, frozen taps, configuration apply,
a core reset in the middle of a slot, bank resets, status and the residual
power, the port register window, the crossing bounds and the reset pulse at
909 ps. It found those sound apart from the rows below. It had no timing
data, and did not read the RTL or the interface notes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With one design file for both configurations, sign-off would run the
       bench and the power workload of the grade at 1.0 ns, and the power
       check, which wants the workload within 1% of the constraints'
       period, would fail.
     - high
     - The grade's configuration names ``design_1100mhz.json``, written
       from ``design.json`` by ``scripts/grade_design.py`` with clk_core at
       0.909 ns; CI checks that the two agree elsewhere.
     - the grade's sign-off ``bench``, ``power``, goals
   * - G2
     - The clock tree, first in the plan's list, gives nothing to the paths
       that fail at 909 ps, whose launch and capture registers share a gate.
     - medium
     - Release 1.2's layout was timed at 909 ps first and the failing
       endpoints grouped by unit, with a budget for each group before any
       change: synthesis at 909 ps, the lane-sum stage, flavour on the
       rest, the tree for hold.
     - run 016; the grade's sign-off ``slack``
   * - G3
     - The plan counted headroom in the port-to-port latency that the
       locked bench does not allow: it expects every cleaned beat two
       cycles after its receive beat.
     - medium
     - The latency stays at 2 cycles; the receive path closes by synthesis
       and flavour.
     - sign-off ``bench`` at both periods
   * - G4
     - Release 1.2's mean clock arrival at FF had only 0.2 ps left of its
       bound against release 1.1, and balancing gated branches by delaying
       the free tree would lift it.
     - medium
     - Gated branches are brought earlier instead, and the bound is now
       release 1.2's 233.5 and 147.1 ps, which the top already takes
       (specification, Clocking and power).
     - ``clock_mean`` lines of the stage reports; sign-off ``clocks``
   * - G5
     - A TX input delay of 409 ps is below the grade's 45% of 909 ps,
       409.05 ps.
     - low
     - Every clk_core port delay is derived from the period (409.05 and
       590.85 ps at 909 ps).
     - the grade's sign-off ``sdc``
   * - S1
     - With only one accepted beat in four cycles stated, a beat of the
       same antenna 13 cycles after its accepted beat would read the
       estimate before that beat's update, which now lands at the end of
       cycle 14.
     - medium
     - None in the RTL: the interface's spacing rule drops a beat that
       comes less than 16 cycles after its antenna's accepted beat. The
       Slot schedule now says so.
     - ``wrap`` (receive beats of one antenna in every cycle, most of them
       dropped); ``pairing``
   * - S2
     - The low halves of three lane sums can carry 0, 1 or 2 into the high
       sum; a one-bit carry would be wrong by 2^17.
     - medium
     - None in the RTL, which carries two bits; the Slot schedule now says
       so. Two bits also hold the carry of four lanes.
     - ``workload``, ``realrate``, ``saturate`` (bit-exact estimates)
   * - S3
     - The Budgets table gave the 1.0 GHz port budgets only.
     - medium
     - The table has a column for each grade, with the port delays as the
       specification's shares of the period, and Releases has release 1.3.
     - the grade's sign-off ``sdc``, ``slack``; port-slack tables of both
       grades
   * - S4
     - Nothing showed that the LMS write-back ports and the receive path's
       cycle-1 logic, which can take no stage, close at 909 ps.
     - medium
     - Run 016 timed them on release 1.2's layout at 909 ps (write ports
       -0.6 ps, receive path -37.5 ps) and budgets synthesis and flavour
       for them; the grade's layout is judged on them.
     - run 016; the grade's port-slack table and sign-off ``slack``
   * - S5
     - The plan did not say at which clock power and static IR drop are
       taken.
     - medium
     - Each configuration runs the workload at its own period, so power
       and drop are reported for each grade, with 1.5 mW for each SRAM.
     - sign-off ``power`` and ``ir`` in both configurations
   * - S6
     - The plan did not say where the new sum registers sit or how they
       are clocked; behind a lane gate they could hold a stale sum.
     - low
     - None in the RTL: the registers, the valid bit and the antenna tag
       sit in the sequencer on the free-running clk_core, as the total
       before them does, and load on the valid bit. The Slot schedule now
       says so.
     - ``workload``, ``realrate`` (bit-exact estimates)
   * - S7
     - The nominal crossing latencies count clk_core cycles at a 10:1
       ratio to pclk, which is 11:1 at 909 ps.
     - low
     - Nominal latencies says that the counts are for 1.0 GHz, that the
       part counted in pclk edges grows by a tenth at the grade (scaled,
       not simulated), and that a top waits for the ready bit.
     - ``core_reset``, ``handshake_reset`` at both periods
   * - S8
     - The plan did not say whether the grade supports ``FIR_LENGTH`` 8.
     - low
     - Budgets says that only length 6 is built and timed at either grade.
     - none; another length needs its own sign-off
   * - S9
     - The new text gave no report for the change, and some layout
       figures of the specification are release 1.2's.
     - low
     - The Slot schedule cites run 016; the placement table and figures
       are drawn again from the release 1.3 layout.
     - ``make placement-table``

The clock-tree stage of release 1.3 (the SRAM gates beside their tapped tree
buffers and sized to their channels, the unit gates at the centre of their
registers, the leaves sized to the mean) was reviewed as a change of the
Clocking and power section, by a reviewer who saw only the requirements and
the specification. It worked setup and hold into and out of the SRAMs with
the macro 10 ps early, the SRAM gate's enable, the pin slew from the larger
pin buffers, the port registers, free and gated registers, scan shift with
every gate open, reset, spare cells and metal-only changes, and found those
sound apart from rows C1 to C11. The figures in the fixes come from runs
``r1000`` and ``r1100`` on the layout of release 1.3 and from the flow's
final stage report of that layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - No step holds the mean clock arrival to release 1.2's, and the new
       steps move it.
     - high
     - None in the flow: the sign-off runs give 239.5 ps at SS and
       148.0 ps at FF, 6.0 and 0.9 ps above release 1.2's 233.5 and
       147.1 ps. The flow's ``clock_mean`` lines read 256.8 and 136.2 ps
       against 252.5 and 135.3 ps on release 1.2's layout. No root trim
       was added.
     - sign-off ``clocks`` figures; ``clock_mean`` lines
   * - C2
     - The SRAM gate and pin buffer are sized on placement estimates before
       the leaves are resized and before routing, so the pins can drift
       from their channels afterwards.
     - high
     - Not changed: on the routed layout the final stage report gives the
       four pins -3.9 to +2.0 ps from their channel flip-flops at SS and
       -6.7 to -2.6 ps at FF, inside 10 ps. No sizing after routing was
       written, so a later layout must be read again.
     - ``sram_clock`` lines of every stage report; sign-off ``slack``
   * - C3
     - The fence membership of the moved gate and of the pin buffer was not
       stated.
     - medium
     - The stage takes the gate out of its fence group and puts the pin
       buffer into it; the Floorplan section now says so.
     - sign-off ``placement``
   * - C4
     - The plan does not show that twelve gate and buffer pairs can reach
       the 10 ps window at both corners, nor what happens when none does.
     - medium
     - None written: the pair whose worse corner lies nearest is kept,
       and all four macros came within 10 ps. No fallback to
       another tap is written.
     - ``sram_clock`` lines
   * - C5
     - A gate moved to the centre of its registers can land in a channel,
       a halo or a macro.
     - medium
     - The legalizer that follows keeps it out of fences, halos and
       macros; how far it then moved each gate is not reported.
     - sign-off ``placement``
   * - C6
     - A moved gate's enable path grows with the distance to its enable
       logic.
     - medium
     - Not changed: gates more than 5 um off moved, and the enables are
       timed with the rest; setup at SS is +40.0 ps at 909 ps and
       +111.6 ps at 1.0 GHz.
     - sign-off ``slack`` at both grades
   * - C7
     - The 10 ps SRAM pin budget is nominal and against the mean, while
       hold is checked on each path with derates.
     - low
     - The budget row now says so; hold at FF is +13.8 ps at sign-off
       (SRAM paths +16.7 ps).
     - sign-off ``slack``
   * - C8
     - The 28.0 mW goal was not derived for the grade, and the sentence
       on release 1.1's groups read as a share of it.
     - medium
     - Sign-off gives 23.13 mW at 1.0 GHz and 24.75 mW at 909 ps; the
       sentence is reworded and says that the SRAM allowance does not
       scale with the clock.
     - sign-off ``power`` in both configurations
   * - C9
     - The leaf rule leaves the deciding corner and the slew corner open,
       runs once, and also slows early free leaves, against the summary.
     - low
     - The text now gives the rule as run (one pass, the larger corner
       offset, the slew aim at SS) and says that it also slows early free
       leaves.
     - sign-off ``clocks`` (skew 23.4 ps)
   * - C10
     - The gate's output net to the pin buffer has no slew aim.
     - low
     - None: sign-off's slew checks pass on every net, and the clock slew
       at the registers is 29.5 ps against 60 ps.
     - sign-off ``electrical``, ``clocks``
   * - C11
     - The budget row counted 139 macro inputs; 139 is the macro's signal
       pin count.
     - low
     - The row now gives the 74 inputs besides the clock.
     - specification, Clocking and power

Release 1.4 metal-only ECO
--------------------------

The plan of release 1.4 (version 2 in the ``ID`` register and every clock
gate's test enable on ``scan_en``, made in the metal layers of release
1.3.1's finished layout) was reviewed twice. Rows M1 to M4 come from the
review of the plan, by a reviewer who read the requirements, the plan, the
released specification, interface, RTL of the gates and version cells,
constraints, sign-off configurations, flow scripts and the sign-off help on
frozen designs and ECOs, and ran nothing. Rows N1 to N6 come from a review of
the changed specification and interface and of the change's scripts,
constraints and configurations, by a reviewer who saw only those and the
requirements. It worked the counts of gates and moved pins, the nets that the
change edits, the cut and the targets of the new wires, the version bits,
glitches at a gate when ``scan_en`` changes, the SRAMs in capture, and the
reset bypass and scan-out gating, and found those sound apart from the rows
below. It ran nothing and had no layout or timing data.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Rerouting every net whose pins change rips the ``scan_en`` nets
       around the gates and lets the router move neighbours and clock
       trunks, while hold at FF has +13.8 ps and only spares are left to
       mend it.
     - high
     - Only the edited nets get new wire, as short pieces from each moved
       pin to a target on the nearest wire of its new net, with every other
       net held as special wiring; M5 and above are held in ``[frozen]``;
       a goal of exactly 22 rerouted nets; functional timing signed off
       again and compared path by path.
     - ``[frozen]`` (15 items) and the goals: 0 cells added, removed,
       resized or moved, 22 nets rerouted; run 019's before-and-after table
   * - M2
     - The functional constraints hold ``scan_en`` at 0 and the shift ones
       at 1, so no setup or hold at any SE pin is timed.
     - medium
     - Release 1.4's shift mode leaves ``scan_en`` free, with 0 to 5 ns of
       input delay from each clock, so every gate and scan flip-flop SE pin
       and the capture paths are timed at SS and FF.
     - sign-off ``slack`` and ``sdc`` in the shift mode of both release 1.4
       configurations
   * - M3
     - The hold-repaired database is taken before fill, so an ECO that
       fills again shows every filler as new.
     - medium
     - The ECO starts from release 1.3.1's finished database and DEF and
       adds no fill.
     - ``[frozen]`` base layers
   * - M4
     - The test-mode bench runs on RTL, which has no chains, and the scan
       harness ties ``scan_en`` high, so no run captures with ``scan_en``
       low.
     - low
     - The test-mode bench checks a frozen antenna's taps in test mode, and
       a netlist case loads, captures with ``scan_en`` low and unloads; both
       fail on release 1.3.1.
     - ``make eco14-test-mode-fails``, ``scan-capture-sim`` and
       ``scan-capture-sim-fails``
   * - N1
     - ``scan_en`` has an input delay on both clocks, so its pclk launch
       reaches the clk_core gates as a crossing with a one-period bound and
       misses it by about 5 ns (sign-off gave -5.40 ns at SS before the fix).
     - medium
     - The launch on each clock is bounded at the other clock's SE pins by
       the shift period, with no hold check there and a written reason, and
       each domain's own launch keeps its checks.
     - sign-off ``slack``, ``exceptions`` and ``constrained`` in the shift
       mode
   * - N2
     - Nothing shows that ``scan_en``, and not ``test_mode``, drives every
       gate: the shift simulation raises both, the net goal was a maximum,
       and the edit script did not count the gates it moved against the
       design.
     - medium
     - The edit stops unless it moves every gate of the design; the goal is
       exactly 22 nets; a netlist check traces each gate's SE to its port
       and fails on release 1.3.1. In RTL no run raises ``scan_en``, which
       stays a known point.
     - ``make eco14-gate-enables`` and ``eco14-gate-enables-fails``
   * - N3
     - The capture simulation in the release 1.4 steps could run on release
       1.3.1's netlist.
     - medium
     - Not a fault: ``scan-capture-sim`` takes the release 1.4 netlist by
       default and ``scan-capture-sim-fails`` the release 1.3.1 one.
     - ``tests/scan/capture.mk``
   * - N4
     - The specification gave 52 um of new wire, against 2, 25 and 23 um on
       the three layers.
     - low
     - The text says that the router rounds each figure.
     - specification, Release 1.4
   * - N5
     - The units table still gave the gate's test enable on ``test_mode``.
     - low
     - The row names both releases.
     - specification, Data flow
   * - N6
     - The new ``scan_en`` budget reaches the top only through the
       constraints.
     - low
     - The interface names its clocks and the specification's budget table
       gives it; the integration notes give the top's rule.
     - specification, Budgets; integration notes, Release 1.4

Release 1.5 new layout
----------------------

The plan of release 1.5 (release 1.4's function folded into the RTL and a
new layout whose hold repair is fixed at its causes) was reviewed twice.
Rows H1 to H4 come from the review of the plan, by a reviewer who read the
requirements, the plan, the released specification, run records 018 and
019, the flow's settings, scan, clock-tree, routing and ECO scripts, the
constraints, the sign-off configurations, the release 1.4 patch, the locked
limits and the kit's SDFH Liberty, and ran nothing. Rows R1 to R13 come
from a review of the changed specification (its section Release 1.5) by a
reviewer who saw only it and the requirements, and ran nothing. Figures in
the last column come from sign-off runs ``r7`` (both grades) on the layout
of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The layout constraints free ``scan_en`` but give it no input delay,
       so no repair stage sees the SE pins, where release 1.4's worst shift
       hold sat (+12.6 ps).
     - medium
     - The layout constraints give ``scan_en`` minimum input delays from
       both clocks at their mean arrivals, with the shift mode's
       cross-domain hold exceptions.
     - ``make hold-difference`` (13 SE endpoints under 40 ps compared);
       sign-off ``slack`` in the shift mode, hold +5.8 ps at FF
   * - H2
     - A margin fitted to one layout's spread misses the port paths'
       difference, which moves with the reference register that each timer
       picks; the plan's same-leaf slack (+9 ps) was too high.
     - medium
     - Register margins derived from the largest difference across the
       recorded layouts plus an allowance; 5 ps on every port's minimum
       delays in the layout constraints; the difference measured again on
       the release layout.
     - specification, Release 1.5, Extraction and hold margins;
       ``make hold-difference`` and ``hold-difference-fails`` in
       ``make signoff``
   * - H3
     - Chains taken from the built clock tree would leave the placed design,
       which CI checks, without chains.
     - low
     - Chains are stitched at placement by gate group and only reordered
       within each group after the tree.
     - ``make check-floorplan`` on the placed layout (CI) and on the final
       one (``make signoff``); ``check-floorplan-chains-fails``;
       ``make scan-sim``
   * - H4
     - The lock differs from main in five files, so CI fails until the
       whole fold lands.
     - low
     - The fold landed in one commit (``3036b07``) with release 1.4's own CI
       steps dropped.
     - ``make ci`` on ``3036b07`` in a fresh clone, 19 of 19
   * - R1
     - The layout times ``scan_en`` as the shift mode does (0 to 5 ns) but
       repairs at 909 ps, which would leave about -4 ns at every SE pin or
       need an exception.
     - high
     - Not a fault: the layout constraints give ``scan_en`` minimum delays
       only (hold), so no setup path from it is repaired in the flow; its
       setup is signed off in the shift mode at 100 MHz. The specification
       now says so.
     - sign-off ``slack`` setup in the shift mode, +832.5 ps (1.0 GHz
       configuration) and +741.5 ps (909 ps)
   * - R2
     - Paths that exist only with ``test_mode`` high (scan-out gating, reset
       bypass) would be seen by no repair stage.
     - medium
     - Not a fault: the layout constraints leave ``test_mode``,
       ``scan_en`` and ``scan_in`` free, so hold repair times those paths
       beside the functional ones.
     - sign-off ``slack`` hold in the shift mode at FF, +5.8 ps; output
       hold +50.4 ps
   * - R3
     - The Budgets table still gave a 15 ps routed hold margin, and the
       2 ps margin was derived from the SRAM-input figure while the text
       called it a register difference.
     - medium
     - The Budgets rows give release 1.5's margins, and the derivation names
       the SRAM inputs.
     - specification, Budgets and Release 1.5
   * - R4
     - Hold into the SRAMs rests on at most 2 ps above a 50 ps hold time
       from a typical-only view.
     - medium
     - Left as it is: the SRAM inputs' worst hold at sign-off is well
       above the margin, and the typical-only view stays a known point.
     - ``make hold-difference``: 85 SRAM inputs, worst at sign-off
       +19.6 ps at FF
   * - R5
     - The 5 ps port allowance was justified by the router's extraction;
       with OpenROAD's the port difference is 1.09 to 1.65 ps, and neither
       1 ps term has a figure.
     - low
     - The allowance stays at the largest port difference ever seen (5 ps,
       run 005), stated as a bound over layouts rather than as this
       layout's difference; the specification says so. The 1 ps terms
       stay allowances without a measured figure.
     - ``make hold-difference`` port rows, -3.35 ps with the allowance
   * - R6
     - Top-level hold is not addressed: no minimum port delays are stated,
       and the models' hold arcs change.
     - high
     - The hand-off constraints keep minimum delays of 0 from the mean
       clock arrival (the layout's 5 ps allowance stays in the layout); the
       integration notes give them and the models' changes against release
       1.4.
     - ``make views-compare`` (LEF identical, same 1,188 arcs);
       ``make views-check`` (two blocks at a top, each corner)
   * - R7
     - ``make hold-difference`` covers only FF, the 909 ps run and four
       endpoint kinds.
     - medium
     - Left as it is and listed: hold does not depend on the period (both
       configurations give +5.8 ps), SS hold is +20.5 ps, and the table
       also takes the SE pins. Clock-gate enables, reset pins and SS are not
       compared endpoint by endpoint.
     - sign-off ``slack`` hold at SS and FF in both modes and
       configurations
   * - R8
     - The reorder changes every chain, so a tester needs the new chain
       order and patterns, and ``ID`` cannot tell release 1.5 from 1.4.
     - medium
     - The integration notes give the chain table of the new netlist and
       say that patterns are per release; ``ID`` stays 0x544C_02LL because
       the function and registers do not change, so the release is known
       from the netlist, not the register. Listed as a known point.
     - ``make scan-sim`` (all eight chains, routed netlist),
       ``scan-capture-sim``
   * - R9
     - Links between gate groups carry the groups' skew with no lockup,
       and a chain legally cut inside a group might fail the chain check.
     - medium
     - Not a fault: every link is a same-clock path timed for hold at SS
       and FF in sign-off, so no lockup is needed; the check passes a chain
       that leaves a group at the chain's own end.
     - sign-off ``slack`` hold in the shift mode; ``make check-floorplan``
       on the final layout
   * - R10
     - The HB cells were chosen at FF, with no SS setup cost shown.
     - medium
     - Left as it is: setup is signed off at SS after hold repair, and the
       SLVT share is checked.
     - sign-off ``slack`` setup at SS, +97.7 ps and +36.1 ps;
       ``make slvt-share`` 14.2%
   * - R11
     - A later metal-only ECO has no hold cell among the spares and a 2 ps
       margin.
     - medium
     - Listed as a known point for the next metal-only ECO: spare groups
       hold BUFx2 and INVx2 but no HB cell, and such an ECO would be judged
       by sign-off's own extraction.
     - integration notes, Known points
   * - R12
     - The version tie cells have no stated protection, and which versions
       metal alone can reach is not stated.
     - low
     - Listed as a known point; the tie cells stay where release 1.4 left
       them.
     - integration notes, Known points
   * - R13
     - The root stage rests on flow figures, with no sign-off latency or
       power.
     - low
     - The sign-off figures are recorded.
     - sign-off ``clocks``: clk_core mean arrival 239.0 ps at SS and
       149.2 ps at FF; ``power`` 22.99 and 24.58 mW (runs ``r7``)

Core reset status and output hold allowance
-------------------------------------------

The change after release 1.5 (the bank clears ``READY`` and ``ANCHORED``
with the core reset, the layout constraints lower the minimum output delays
by the port hold allowance, and the corrected statements of the interface,
the specification and the integration notes) was reviewed by a reviewer who
saw only the requirements, the three changed documents and the change
itself, and ran nothing. It worked core resets of 22 and 200 ns at both
grades, ``STATE`` reads at each pclk edge around the fall and the rise, a
bank reset overlapping a core reset, a re-anchor write during a core reset,
status reads during traffic, the alarm during a core reset, and the hold
check at an output port. Figures in the last column come from the sign-off
runs ``r21`` (both grades) of the new layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The RTL changes after the release 1.5 freeze while ``ID`` still
       reads version 2. A top that polls ``STATE`` after a core reset on
       release 1.5 reads READY = 1 within 30 ns of the rise and starts its
       streams before the core has copied a set.
     - high
     - The change is a new layout with its own sign-off at both grades.
       ``ID`` stays at version 2, because the change adds no feature and
       leaves the register map as it is, so software cannot tell the two
       layouts apart by the register. The integration notes say so, and
       how to wait after a core reset on release 1.5 (READY zero first,
       then one). Listed as a known point.
     - ``core-reset-status`` and ``core-reset-status-fails``; bench run
       ``core_reset``; integration notes, Known points
   * - C2
     - Under the read rule a read that completes at the first or second
       pclk edge after the fall still returns READY = 1, and a fall just
       before an edge can clear the bits one edge later, so "zero from the
       first pclk edge" and "never reads one" are false for two reads.
     - medium
     - The interface says that the bits clear at the first or second edge
       after the fall, so a read that completes at the fourth edge or later
       returns zero, and gives READY and each ANCHORED bit its own
       condition. The specification says the same without edges.
     - interface, Status registers; ``core-reset-status`` (reads from the
       first pclk edge after the fall)
   * - C3
     - With ``presetn`` released after ``rst_core_n``, no set reaches the
       core at the 23rd to 33rd edge, so a beat at edge 34 that the
       interface calls accepted is dropped.
     - medium
     - The interface gives the edge range with ``presetn`` high. The
       specification's Nominal latencies already state the figures as
       those of the vector generator, which real clocks move by a cycle.
     - interface, First cycle after a reset; bench runs ``core_reset``
       and ``bank_reset``
   * - C4
     - Three cases of ``SET_SENT`` around a core reset are open: a write at
       the last edge before the fall, ``presetn`` rising during a core
       reset, and a write at the edge at which the set after the reset is
       sent.
     - medium
     - The interface now gives the last two: the write gets the next set,
       and with ``presetn`` rising during a core reset the bank sends set
       number 1 once both resets have ended. The first depends on the
       phase of the fall against pclk and is not stated; every set after a
       reset is complete, so the core gets every write either way. Read
       ``SET_SENT`` after READY if you need the count.
     - the two statements rest on reading the bank's set logic; no bench
       run aims a write or a ``presetn`` rise at those edges
   * - C5
     - For a write to ``ANT_CFG`` that completes at the first pclk edge
       after ``rst_core_n`` falls, one passage says the write is lost and
       another that the set after the reset carries it.
     - medium
     - The lost write is the one at the first pclk edge after ``presetn``
       falls, which the interface now names.
     - interface, Reset asserted during an access
   * - C6
     - Release 1.5's layout was built with the minimum output delays
       raised by the allowance, so its hold repair aimed 5 ps looser than
       sign-off at every output, and release 1.5's port row of the hold
       difference holds for inputs only.
     - medium
     - The new layout is built with the corrected constraints. ``make
       hold-difference`` compares every output port at any slack and fails
       unless each output's flow slack lies the allowance below
       sign-off's; on the new layout it lies 11.63 ps below or more. Run
       record 021 gives release 1.5's sign error.
     - ``make hold-difference`` and ``hold-difference-fails`` (a copy of
       the constraints with raised output delays fails); sign-off
       ``slack`` output hold
   * - C7
     - After a receive pause of 100 samples with the transmit stream
       running, the beats between the restart and the re-anchor pair about
       100 beats too far back, set no flag and adapt the taps on the wrong
       basis.
     - medium
     - The bring-up sequence says to write ``REANCHOR`` while a receive
       stream that you stop yourself is stopped, so that the first beat
       after the restart anchors afresh. A loss that the top does not see
       coming stays as the interface describes.
     - integration notes, Bring-up sequence; no bench run pauses a receive
       stream and re-anchors it
   * - C8
     - The change carries no bench, model or vector update, so the clear is
       untested, and a bench written from the old sentence fails.
     - medium
     - The model and the vector generator take the clear, and the bench's
       ``core_reset`` vectors read ``STATE`` inside a long core reset as
       zero. A testbench of its own runs 20 core resets of 22 to 200 ns
       at both periods with ``STATE`` read back to back from the first
       pclk edge after the fall, and fails on release 1.5's register bank.
     - ``core-reset-status``, ``core-reset-status-fails`` (both in CI);
       bench run ``core_reset``; the extra bench in sign-off
   * - C9
     - A cause cleared during a core reset is not set again while
       ``RESIDUAL`` still shows a power above the threshold, because the
       next status set carries the core's zero.
     - medium
     - The interface says that a cleared cause is set again by the next
       status set whose residual power is above ``THRESHOLD``.
     - interface, Flags and alarm
   * - C10
     - Wording: which ones of ``REANCHOR`` send a set, the numbering
       sentence of receive beats, and the ``presetn`` sentence joined to
       the core reset paragraph.
     - low
     - ``REANCHOR`` sends a set for a one in bits 3:0 with
       ``apb_pstrb[0]`` high, and the ``presetn`` sentence has a paragraph
       of its own. The numbering sentence is kept as written, since it
       reads as the transmit beats' does.
     - interface, Registers and First cycle after a reset
