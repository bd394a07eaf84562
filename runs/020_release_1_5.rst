Run 020: release 1.5, hold closure at its causes
=================================================

Release 1.4 carried 5,925 hold buffers, 5,067 of them on scan inputs. Three
causes were found in the flow. The chains were stitched by location before
the clock tree existed, so links crossed leaves and gates. The flow's
parasitics came from the router's own extraction, which gave hold slack up
to 8 ps better than sign-off's, and the fixed margins of 10 and 15 ps were
set to cover that. The kit's hold buffers were barred.

Cause of the hold difference
----------------------------

``make hold-difference`` times the routed layout as the flow does and
compares every endpoint with a sign-off run at FF. On the layout of the
release 1.4 flow with the folded RTL (run ``base``), the flow minus sign-off
was at most +3.8 ps at D pins, +7.3 ps at scan inputs and +10.7 ps at SRAM
inputs. With sign-off's own SPEF read into the flow, the largest difference
fell to 0.12 ps at registers and 0.85 ps at SRAM inputs, so the timers agree
and the parasitics differ. On one net the router's extraction gave 8.29 fF
of wire against 6.99 fF from OpenROAD's extraction with the kit's rules,
whatever its options. The flow now extracts the routed layouts with
OpenROAD.

.. list-table:: Flow minus sign-off hold slack at FF, endpoints under 40 ps at sign-off
   :header-rows: 1

   * - Layout and parasitics
     - D
     - SI
     - SRAM input
     - Port paths (raw)
   * - ``base``, router's extraction
     - +3.83
     - +7.25
     - +10.71
     - +1.33
   * - ``r1``, router's extraction
     - +3.41
     - +8.08
     - +8.75
     - +4.71
   * - ``r1``, OpenROAD's extraction
     - +0.07
     - +0.09
     - +0.84
     - +1.09

The ECO's register margin is 2 ps, the largest difference with OpenROAD's
extraction (0.85 ps) and 1 ps for the nets that the ECO routes again. Port
paths carry 5 ps in their minimum delays, the largest port difference seen
(5 ps on ``tx_tdata[60]`` in run 005, 4.7 ps on ``r1``).

Results
-------

Sign-off runs ``r7`` judged the layout of commit ``1f1f5ff`` (with the root
stage) under both configurations: SIGNOFF PASS with 29 checks, figures
written to ``runs/signoff.csv`` with ``--record``. The release runs
``rel15`` and ``rel15g`` (``--release``) then gave SIGNOFF PASS with 30
checks, the record compared. Release 1.4's columns come from its release
commit's layout, rebuilt under ``build/release14`` and judged by run
``r14b`` (slack, power and clocks only) and by ``make hold-buffer-table`` on
its DEF.

.. list-table:: Release 1.4 against release 1.5 (runs ``r14b`` and ``r7``)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - cell area (sign-off ``cell_area_um2``)
     - 8,273.9 um2
     - 7,823.4 um2
   * - placed cells, synthesized cells
     - 56,908; 47,891
     - 51,562; 47,562
   * - hold buffers, all
     - 5,925 (BUFx2 4,529, BUFx4 1,396)
     - 637 (HB1 413, HB2 106, HB3 74, HB4 23, BUFx2 17, BUFx4 4)
   * - hold buffers on D inputs / scan inputs / both / SRAM inputs / other
     - 475 / 5,067 / 32 / 343 / 8
     - 311 / 78 / 0 / 232 / 16
   * - hold buffers by unit: LMS write-back, basis, transmit intake,
       sequencer, register bank, receive path
     - 1,660; 992; 1,120; 583; 542; 344
     - 22; 98; 139; 14; 32; 85
   * - power at TT, 1.0 GHz: macros, clock, sequential, combinational
     - 7.86, 2.56, 5.85, 6.86 mW; 23.13 mW
     - 7.86, 2.67, 5.82, 6.64 mW; 22.99 mW
   * - power at TT, 909 ps
     - 24.735 mW
     - 24.58 mW
   * - setup at SS, functional, 1.0 GHz / 909 ps
     - +111.5 / +40.0 ps
     - +97.7 / +36.1 ps
   * - hold at FF, functional / shift
     - +13.8 / +12.6 ps
     - +5.8 / +5.8 ps
   * - shift setup at SS, 1.0 GHz configuration
     - +833.7 ps
     - +832.5 ps
   * - clk_core mean arrival SS / FF (release 1.2: 233.5 / 147.1)
     - 239.5 / 148.0 ps
     - 239.0 / 149.2 ps
   * - clk_core registers from the mean at SS, all / port registers
     - not taken / 14.8 ps
     - 11.6 / 9.5 ps
   * - clock slew at TT
     - 29.5 ps
     - 25.2 ps
   * - scan chain wire, flip-flop to flip-flop
     - 21,452 um (run ``base``: release 1.4's flow on the folded RTL)
     - 20,701 um (18,727 before the reorder), 453 links across leaves
       (1,213 before)
   * - routed wire (sign-off ``wire_length_um``)
     - 333,210 um
     - 331,792 um
   * - SLVT share, IR drop at 1.0 GHz
     - 12.2%, 0.18%
     - 14.2%, 0.18%

By group (``make timing-compare`` between ``r14b`` and ``r7`` at 1.0 GHz):

.. list-table:: Worst slack by group, release 1.4 and release 1.5 (ps)
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at FF, functional
     - Hold at FF, shift
   * - Receive path
     - +111.5, +97.7
     - +14.3, +9.0
     - +14.3, +9.0
   * - Basis generator products
     - +131.0, +127.1
     - +14.3, +7.6
     - +13.4, +7.6
   * - MAC lanes
     - +131.6, +132.3
     - +14.0, +8.2
     - +14.0, +8.2
   * - Transmit intake
     - +157.7, +149.6
     - +14.4, +9.2
     - +12.6, +9.2
   * - LMS write-back and register-file write ports
     - +177.2, +152.2
     - +14.2, +9.8
     - +14.2, +9.8
   * - Sequencer, other
     - +251.1, +197.0
     - +14.4, +10.7
     - +14.4, +10.7
   * - Register bank and crossings' pclk side
     - +444.5, +422.7
     - +13.8, +5.8
     - +13.8, +5.8
   * - SRAM paths
     - +620.3, +572.3
     - +16.7, +19.6
     - +16.7, +19.6

Hold fell by 4 to 8 ps in every register group, as the margins meant it to:
the flow now repairs to 2 ps above sign-off's view rather than 15 ps above
its own. The worst hold endpoint, ``u_cdc_status.held_word[21]`` SI at
+5.8 ps, is a scan link inside one gate group. Setup at the receive ports
fell by 13.8 ps: the worst path now runs from ``rx_tuser[0]`` to
``u_rx_path.port_antenna[0]`` (release 1.4's worst endpoint,
``port_decoded[2]``, gained 3.5 ps). The clock tree costs 0.11 mW more
and the combinational group 0.22 mW less, so power fell by 0.14 mW at
1.0 GHz and 0.16 mW at 909 ps, against the 0.24 mW that the plan's review
expected from the hold buffers alone.

The flow-to-sign-off hold difference on this layout (``make
hold-difference`` against ``r7`` at 909 ps, 11,324 endpoints under 40 ps)
is at most +0.09 ps at D pins, +0.08 ps at scan inputs and +0.81 ps at SRAM
inputs, within the ECO's 2 ps, and -3.35 ps on port paths with the 5 ps
allowance, so the ECO stage was not run again.

The HB cells give 297 to 396 ps of delay per um2 at FF against 200 for
BUFx2 (``make hold-cell-table``), with output slews under 20 ps.

Runs ``r6`` (the same flow without the root stage) had given a clk_core mean
arrival of 219.0 / 137.7 ps, 14.5 ps early at SS against the 10 ps bound;
the root stage moved it to 239.0 / 149.2 ps.

Attempts that failed or were not kept: ``repair_timing -recover_power``
recovered no area and rebuilt 74 cones; ``set_opt_config -spend_slack``
changed nothing; the project's own downsizing without a slew bound left 189
slew misses and a global-route overflow, and with a bound of 120 ps it
recovered 30.1 um2 over 1,042 cells. A root stage placed by the tool left
one M4 edge over capacity under an SRAM; placed at the root buffer it left
none. Changing the M4 adjustment and ``global_route -congestion_iterations
100`` did not remove that edge.

Sign-off report excerpts
------------------------

Runs ``r7`` (``--record``), on the working tree of commit ``1f1f5ff`` with
six threads each side by side::

    SIGNOFF PASS tuba_tlc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tuba_tlc_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run ``rel15`` (``--release``, 1.0 GHz), check by check::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  macros       7 of 7 items passed, 120 s
    PASS  frozen       6 of 6 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  crossings    7 of 7 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 287 s
    PASS  coverage     8 of 8 items passed, 435 s
    PASS  routing      6 of 6 items passed, 657 s
    PASS  bench        16 of 16 items passed, 814 s
    PASS  parasitics   3 of 3 items passed, 880 s
    PASS  electrical   13 of 13 items passed, 880 s
    PASS  slack        39 of 39 items passed, 881 s
    PASS  corners      11 of 11 items passed, 881 s
    PASS  power        4 of 4 items passed, 942 s
    PASS  rtl          7 of 7 items passed, 1048 s
    PASS  ir           2 of 2 items passed, 1087 s
    PASS  drc          3 of 3 items passed, 1320 s
    PASS  gatesim      24 of 24 items passed, 1323 s
    PASS  exceptions   3 of 3 items passed, 1425 s
    PASS  clocks       16 of 16 items passed, 1425 s
    PASS  constrained  19 of 19 items passed, 1425 s
    PASS  sdc          21 of 21 items passed, 1426 s
    PASS  mutants      2 of 2 items passed, 1435 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tuba_tlc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run ``rel15g`` (``--release``, 909 ps)::

    SIGNOFF PASS tuba_tlc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Selected items of ``rel15`` (``report.json``)::

    slack  setup/func/SS   0.09774 ns   rx_tuser[0] to u_rx_path.port_antenna[0]/D
    slack  hold/func/FF    0.005775 ns  u_cdc_status.held_word[22]/QN to u_cdc_status.held_word[21]/SI
    slack  setup/shift/SS  0.83246 ns   u_cdc_config.held_word[67]/QN to u_cdc_config.receive_word[67]/D
    clocks port_skew/func/SS/clk_core  0.009501 ns (at most 0.05), mean 0.239
    clocks port_skew/func/FF/clk_core  0.0077182 ns, mean 0.1492
    power  total  22.99 mW on the run test=workload, mode func, corner TT
    ir     drop/VSS  0.17986 % (at most 3)

Fresh-clone checks
------------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the release
commit ``7200cf4`` beside the lock, with an empty ``build/`` and home folder
(run ``final15``), rebuilt the layout byte for byte equal to that of runs
``r7`` (the same DEF and GDS hashes) and gave::

    == summary of release 1.5
    signoff-run            passed   1269 s
    signoff-run-1100mhz    passed   1190 s
    ...
    hold-difference        passed      9 s
    hold-difference-fails  passed      1 s
    SIGNOFF PASS tuba_tlc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tuba_tlc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    23 passed, 0 failed

in 58 min, beside a ``make ci`` of ``7200cf4`` in another clone (23 of 23 in
14 min 45 s, the two sharing the machine). ``make ci`` (``.ci/run``) in a
fresh clone of ``8cec8f8``, with an empty home folder and the machine
otherwise quiet, passed 24 of 24 in 11 min 27 s.

Not run or not checked
----------------------

- The clk_core skew over all registers is taken from the shift mode's
  port-skew item (largest distance from the mean), which is not the same
  measure as release 1.2's and 1.4's skew figures; release 1.4's was not
  taken that way.
- ``make hold-difference`` compares FF only, on the 909 ps run, and leaves
  out clock-gate enables and reset pins; hold at SS (+20.5 ps) and at
  1.0 GHz (+5.8 ps) is judged by sign-off alone.
- Release 1.4's 909 ps power was not split by group; its total is its
  release run's.
- The mutant draw with ``--seed 2`` (run ``seed2``, ``signoff run --only
  mutants --seed 2`` on the RTL of the release commit ``7200cf4``) caught 27
  of 30 (90%, two more proved equivalent and one set aside as scan-only) and
  18 of 20 in control logic (90%; 17 by the design's own bench). Its
  survivors were:

  - 6: ``u_basis.x1_cross[7]`` inverted (``rtl/tlc_basis.v`` line 128);
  - 13: ``u_sequencer.mac_group[1]`` stuck at 1 (``rtl/tlc_sequencer.v``
    line 330);
  - 32: bit 13 of the reset value of
    ``u_tx_intake.history_slice[1].transmit_count_last`` inverted
    (``rtl/tlc_tx_intake.v`` line 182);
  - 101 (control): ``receive_accept`` stuck at 1 as the condition that
    sets ``u_sequencer.antenna_slice[1].anchored`` (``rtl/tlc_sequencer.v``
    line 265);
  - 109 (control): bit 12 of the reset value of
    ``u_sequencer.antenna_slice[2].receive_count`` stuck at 0
    (``rtl/tlc_sequencer.v`` line 254).

  After the release commit, a corner bench (``tests/mutants_seed2/``, an
  extra bench of both configurations) replays model vectors for a first
  receive beat dropped while unanchored, a receive count past 4,096 and
  negative rounding ties of s_Q. It catches 101 (STATE read), 109 (APPLIED2
  read) and 6 (cleaned beats), each seen failing on an edited copy of the
  RTL (``make mutants-seed2-fails``); the rerun ``seed2b`` caught 28 of 30
  and 20 of 20 in control logic. Mutants 13 and 32 survive as listed: by
  reading the RTL and the loop timing, 13 writes a held estimate early
  that is overwritten before any accepted beat can read it, and 32 offsets
  a transmit count whose only use is a difference in which the offset
  cancels. Neither argument is formally proved. The release runs
  ``rel15c`` and ``rel15d`` judged the configurations with the corner bench.
- The test-mode bench's must-fail run (``eco14-test-mode-fails``) went with
  release 1.4's build. ``make test-mode-bench-fails`` (in CI) replaces it:
  the bench fails on a copy of the RTL with version 1 and the gates' test
  enables on ``test_mode`` (``ID reads 544c0106``, and the frozen antenna's
  cleaned beats wrong from cycle 894).
