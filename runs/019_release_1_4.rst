Run 019: release 1.4, a metal-only ECO of release 1.3.1
========================================================

Release 1.4 changes two things in the wires of release 1.3.1's finished
layout and nothing in its cells: the ``ID`` register reads version 2, and
every clock gate takes ``scan_en`` as its test enable instead of
``test_mode``. Release 1.3.1's RTL, constraints, flow, model, testbench and
vectors are untouched, and ``make gds`` still builds its layout byte for
byte. The RTL, model and test changes are ``eco/release_1_4.patch``, applied
to a copy in ``build/eco14``; the layout change is ``make eco14``.

Cause and fix
-------------

Software could not tell the releases apart, because ``ID`` read version 1
in every release, and no scan capture exercised a gate's enable, because
every gate's test enable was ``test_mode`` (review row Q5); for the same
reason test mode wrote the taps in every slot (row L3). Release 1.2 put
each version bit on a tie cell of its own for this change.

The version bits 0 and 1 trade tie cells: the load of bit 0 moves onto the
net of ``u_bit_1`` (TIELO) and the load of bit 1 onto the net of ``u_bit_0``
(TIEHI). For the gates, ``eco/wires.py`` follows the ``test_mode`` tree from
its port. 28 gate SE pins sit on the three nets that also serve the reset
bypass and scan-out gating, and move one by one; the buffer ``rebuffer222``
drives, through two more buffers, the SE pins of the other 46 gates and
nothing else, so its input moves and the three buffers join the ``scan_en``
tree. Each moved pin gets the nearest wire of the ``scan_en`` tree on M2 to
M4 that has a free span of at least 0.1 um, away from the net's other
shapes. On each net that lost pins the wire that served only them is cut
below M5.

The router then runs on a scratch copy in which every other wire is special
wiring, so nothing else can move. Each moved pin is a net of its own with a
target on its chosen wire. The new wires are spliced into their nets, and
``eco/finish.tcl`` writes the 22 edited nets into release 1.3.1's own
database and extracts it, with no fill added. Release 1.4's shift mode
(``constraints/tuba_tlc_shift_capture.sdc``) leaves ``scan_en`` free with
0 to 5 ns of input delay from each clock.

Layout
------

Three attempts at the wire edit were made; the last is the release.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - targets on the receiving nets' own wire, their old pins taken off in
       the router's copy
     - 1,741 router violations, most between the held wire and the pins
       taken off it; 14 new violations in the merged layout
   * - each moved pin a net of its own with its target piece, the held
       wire split around it
     - 0 new violations against release 1.3.1 in the router's own check of
       the merged layout; M1 and V1 change at 8 pin accesses
   * - as above, and each moved pin keeps its old cut (V1 or V2), so that
       M1 and V1 stay
     - the router found no access at 4 pins while the cut stayed on them,
       and with the cut shown as a landing alone it left 11 new spacing
       violations; not kept

These counts come from a check of the router's own DRC rules on each merged
DEF against the same check of release 1.3.1's DEF (445 findings there, none
of which sign-off's ``routing`` and ``drc`` checks report). That check was
run by hand during the work and is not part of the repository; sign-off's
``routing`` and ``drc`` judge the release.

The edit moves 31 pins onto 19 nets and cuts 3 (moves in
``build/eco14/flow/reports/moves.tsv``): 156 routing statements leave the
three ``test_mode`` nets, one patch is added on ``net3462`` to keep a via
landing at the minimum area, and the router adds 52 um of wire with 159
vias, each moved pin 0.02 to 2.72 um from its target. The version nets had
3 statements each and now run 40 and 23, because each load now reaches the
other bit's tie cell.

.. list-table:: ``[frozen]`` against release 1.3.1's final DEF (runs ``eco14`` and ``eco14g`` on ``b324724``)
   :header-rows: 1

   * - Item
     - Result
   * - ports, clock tree, base layers (cells and fill), pins, pin order, outline
     - 0 changes
   * - M5, V5, M6, V6, M7, V7, M8, V8, M9
     - 0 changes
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 22, the goal's exact figure

``make eco14-mask-table`` compares the two GDS files shape by shape. The
masks that a metal revision re-cuts are M1, V1, M2, V2, M3, V3 and M4:

.. list-table:: Shapes per layer, release 1.3.1 to release 1.4
   :header-rows: 1

   * - Layer
     - Shapes in release 1.3.1
     - Added
     - Removed
   * - M1
     - 1,084,450
     - 8
     - 8
   * - V1
     - 2,097,514
     - 8
     - 8
   * - M2
     - 817,285
     - 82
     - 55
   * - V2
     - 379,892
     - 38
     - 21
   * - M3
     - 651,020
     - 206
     - 79
   * - V3
     - 171,154
     - 85
     - 23
   * - M4
     - 278,399
     - 149
     - 35

Every other layer, V4 and M5 up and every base layer included, is
unchanged. M1 and V1 change only at 8 pin accesses, where the router
reached a moved pin at another access point than the old wire did; at the
other 18 pins it used the same one.

Timing
------

Functional timing is release 1.3.1's to within 0.3 ps in every group
(``make eco14-timing-compare``, release 1.3.1's runs ``r1000`` and ``r1100``
against ``eco14`` and ``eco14g``):

.. list-table:: Before and after, functional mode
   :header-rows: 1

   * - Figure
     - 1.0 GHz, r1000
     - 1.0 GHz, eco14
     - grade, r1100
     - grade, eco14g
   * - setup at SS, worst (``u_rx_path.port_decoded[2]``)
     - +111.6 ps
     - +111.5 ps
     - +40.0 ps
     - +40.0 ps
   * - hold at FF, worst (``u_apb_regs.threshold[26]``)
     - +13.8 ps
     - +13.8 ps
     - +13.8 ps
     - +13.8 ps
   * - largest change of a group's worst setup
     -
     - +0.3 ps (register bank)
     -
     - within 0.3 ps
   * - power on the workload at TT
     - 23.133 mW
     - 23.133 mW
     - 24.735 mW
     - 24.735 mW
   * - static IR drop
     - 0.18%
     - 0.18%
     - 0.20%
     - 0.20%

The shift mode now times ``scan_en`` at 9,146 more endpoints, its SE pins
on flip-flops and gates. Their worst setup at SS is +3,585 ps and their
worst hold at FF +12.6 ps (transmit intake), against +13.8 ps for the whole
shift mode before; the shift mode's worst setup stays +833.7 ps (+742.7 ps
at the grade) on the crossings. The first shift run (``eco14a``) gave
``setup/shift/SS: -5.4047 ns, scan_en to
u_tx_intake.history_slice[3].write_data[60]/SE``: the pclk launch of
``scan_en`` reached the clk_core flip-flops as a crossing with its one
period bound. Each launch is now checked only in its own domain, and the
launch of the other clock is bounded by the shift period with no hold check
(review row N1).

Verification
------------

The patched copy was run at both periods, on its RTL and on the netlists of
release 1.4 (synthesis of the patched RTL and the ECO layout):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off ``bench``, 12 runs and the test-mode bench
     - 12 of 12 and test mode at 1.0 ns and at 909 ps
   * - ``coverage``
     - lines 100% (715), branches 97.7% (297 of 304), at least 90; the
       seven missed arms are the ``else if`` of a write behind a gate, now
       reached only with ``scan_en`` high, which no RTL run raises
   * - ``mutants``, the same draw
     - 30 of 30; control logic 19 of 20 (95%) by the bench alone. Mutant 98
       is set aside by sign-off as visible in scan only and redrawn; mutant
       103 survives
   * - ``gatesim``
     - 24 of 24 at each grade, both netlists, four starts each
   * - ``equiv`` and ``rtl`` against the patched RTL
     - pass, with ``scan_en`` held low
   * - ``make eco14-scan-sim``
     - all eight chains shift on the release 1.4 netlist
   * - ``make scan-capture-sim`` / ``-fails``
     - 19 of 19 closed gates (2,769 flip-flops) unload as loaded on release
       1.4; 0 of 19 on release 1.3.1, where every gate pulsed once
   * - ``make eco14-gate-enables`` / ``-fails``
     - all 74 gates follow ``scan_en``; on release 1.3.1 none does
   * - ``make eco14-xprop-sim``
     - no control output unknown after any reset, RTL and netlist
   * - ``make eco14-test-mode-fails``
     - the patched test-mode bench fails on release 1.3.1's RTL on the
       version (``ID reads 544c0106, expected 544c02``) and on the frozen
       antenna (``normal beat of frozen antenna 1 from cycle 892: cleaned
       data dce0d473, expected dd77d48c``), 151 errors; it passes on the
       patched RTL, 640 of 640 beats checked
   * - ``make eco14-old-vectors-fail``
     - release 1.3.1's vectors on the release 1.4 netlist: 24 of 24 runs as
       expected, ``apb_map`` failing on its 2 ``ID`` reads alone and
       ``bank_reset`` on its 1, at each period
   * - ``make eco14-vector-diff`` / ``-fails``
     - only the ``ID`` reads change (below); a copy with one receive beat
       edited and an unchanged copy each fail

The copy's generator changes six lines, all ``ID`` reads at address 000,
whose expected data goes from ``544c0106`` to ``544c0206``::

    period file                                       line  old                               new
    1.0   tests/cases/apb_map.hex                       4  0500000190001fffffffe000544c0106  0500000190001fffffffe000544c0206
    1.0   tests/cases/apb_map.hex                      59  0500000aa0001fffffffe000544c0106  0500000aa0001fffffffe000544c0206
    1.0   tests/cases/bank_reset.hex                 6207  0500002454001fffffffe000544c0106  0500002454001fffffffe000544c0206
    0.909 tests/cases/clk_core_909ps/apb_map.hex        4  0500000190001fffffffe000544c0106  0500000190001fffffffe000544c0206
    0.909 tests/cases/clk_core_909ps/apb_map.hex       59  0500000bbf001fffffffe000544c0106  0500000bbf001fffffffe000544c0206
    0.909 tests/cases/clk_core_909ps/bank_reset.hex   6207  0500002479001fffffffe000544c0106  0500002479001fffffffe000544c0206

Mutant 103
----------

Release 1.3.1's claim for mutant 103 rested on scripts outside the
repository. ``make proof-mutant-103`` now rebuilds it from the RTL
(``tests/formal/``): a miter of the original and mutated sequencer and
receive path, with an LMS lane and a register-file tap write as consumers of
the error, on free inputs from an equal, otherwise free start. A first lemma
proves equal every register that the mutation cannot reach, and
k-induction over 18 cycles then proves equal ``clean_tvalid``,
``clean_tuser``, ``clean_tdata`` on valid beats, the error while
``error_valid`` is high, the four residual powers, the 244 sequencer outputs
and the tap written. The four residual power products are replaced in both
copies by an exclusive OR of the same operands, because the solver stalled on
them.

.. list-table:: Runs of the formal check (run ``proof103``)
   :header-rows: 1

   * - Target
     - Case
     - Result
   * - ``proof-mutant-103``
     - release 1.3.1, ``test_mode`` and ``scan_en`` low
     - proved, 436 s
   * - ``proof-mutant-103-test-mode``
     - release 1.4's gates, ``test_mode`` high, ``scan_en`` low
     - proved, 450 s
   * - ``proof-mutant-103-release-131-test-mode``
     - release 1.3.1, ``test_mode`` high
     - counterexample, as it must: a dropped beat's error, cleaned with
       antenna 2's estimate, reaches the open lane gate and changes antenna
       3's tap write two cycles later (29 s)
   * - ``proof-mutant-103-fails``
     - ``partial_valid`` stuck at 0, a mutation that must show
     - counterexample on ``clean_tdata`` of a valid beat (175 s)

So the gate change removes the test-mode half of the survivor: with the
gates following their enables in test mode, mutant 103 changes nothing that
is used there either. The check leaves out the rest of the core, whose
signals into the pair are free, ``scan_en`` high, and other filter lengths.

Sign-off
--------

Runs ``eco14`` (1.0 GHz) and ``eco14g`` (909 ps), on commit ``b324724`` with
seven threads each side by side, gave::

    SIGNOFF PASS tuba_tlc_eco14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tuba_tlc_eco14_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both wrote their figures to ``runs/signoff.csv`` (``--record``). Two earlier
runs failed and led to the constraints as they are: ``eco14a`` on
``setup/shift/SS: -5.4047 ns`` (above), and a run whose cross-domain false
paths through ``scan_en`` left those paths with no bound (``constrained``:
``pclk to clk_core: no bound on the paths to
lane_slice[0].u_lms_lane.minus_difference[0]/SE and 8409 more``). Exceptions
written with ``-through`` the ``scan_en`` port or its loads then matched no
path in the ``exceptions`` check, and ``-through`` its net stopped the timer
with a crash, so the bounds now name the other domain's SE pins as their
endpoints.

Fresh clones
------------

Run ``final14``: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
the release commit ``4972625``, beside the lock, with an empty ``build/`` and
``HOME``, in 78 minutes. Release 1.3.1's layout was rebuilt byte for byte
(final DEF and GDS), and release 1.4's final DEF and GDS equal those of runs
``eco14`` and ``eco14g``::

    == summary of release 1.3.1
    16 passed, 0 failed
    SIGNOFF PASS tuba_tlc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tuba_tlc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == summary of release 1.4
    18 passed, 0 failed
    SIGNOFF PASS tuba_tlc_eco14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tuba_tlc_eco14_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars passed with nothing open, and the record check compared
every figure with ``runs/signoff.csv``. ``make ci`` (``.ci/run``) in another
fresh clone of ``4972625``, with an empty ``HOME``, passed 25 of 25 in
15 min 53 s; the patched copy's bench, coverage and mutants took 149 s at
1.0 GHz. A first CI run on an earlier commit never ended: in an empty build
folder the copy's cell-model rule called itself through the make that it
started, and the fix (``bacaba9``) came before the release commit.

Not run or not checked
----------------------

- No RTL run raises ``scan_en``, so the gates' test enables are checked only
  on the netlist (``make eco14-gate-enables``), and the seven write branches
  behind the gates are not covered.
- The scan capture case checks 19 gates; the other 55 either hold their
  flip-flops with a multiplexer on the same enable, so an open gate cannot
  be seen from an unload, clock an SRAM, or have their enable high with the
  chosen load.
- The formal check of mutant 103 leaves out the rest of the core and the
  residual power products (above).
- The router's DRC comparison on the merged DEF was run by hand and is not
  committed; sign-off's ``routing`` and ``drc`` judge the layout.
