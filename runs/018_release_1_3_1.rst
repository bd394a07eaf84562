Run 018: release 1.3.1, the grade's bench on its own vectors
=============================================================

Release 1.3.1 signs off the 1.1 GHz grade on release 1.3's layout. Release
1.3 was signed off at 1.0 GHz only, because six of the twelve bench runs
failed at 909 ps (run 017). Those runs place each configuration set and
reset that crosses from pclk on the clk_core beat of a 1.0 ns period, and a
pclk cycle spans 11 clk_core cycles at 909 ps, so the set or reset reached
the core on another beat than the vectors expected. The design was not at
fault. This release changes the testbench and its vectors only. The RTL,
constraints, flow and layout are release 1.3's.

Cause and fix
-------------

Three changes make the bench run each period on vectors written for it:

- The vector generator keeps clock edges as exact fractions, so a 909 ps
  period is computed as the bench runs it, and it refuses a reset pin that
  would change on a pclk edge. At 1.0 ns it writes the files of
  ``tests/cases`` byte for byte as before. At 0.909 ns it writes
  ``tests/cases/clk_core_909ps``, each file naming the period in its first
  line. Release 1.3's generator rounded the period to the testbench's 1 ps
  steps (910 ps).
- The testbench's time precision is 100 fs, so clk_core runs at 909 ps
  exactly. With 1 ps steps the half period of 454.5 ps was rounded to
  455 ps, and sign-off read "the runs applied 0.91 ns" (run ``before1100``).
  Now it reads "the runs applied 0.909 ns".
- The testbench reads the vectors of its run's period, ``tests/cases`` at
  1.0 ns and ``tests/cases/clk_core_<ps>ps`` otherwise, and fails a run at
  a period that has none, with no fallback.

The grade's design file names the 909 ps files as the bench's data, and the
14 rows of ``signoff/pending`` are gone. ``make grade-bench`` and
``grade-bench-fails``, release 1.3's stand-in, are gone too, because
sign-off's own bench now runs at 909 ps.

The testbench's diff against release 1.3's is 11 lines added and 5 removed
(``git diff e85971e -- tb``)::

    -`timescale 1ns/1ps
    +`timescale 1ns/100fs
    ...
    +    int period_ps;
    ...
    -    path = {"tests/cases/", test_name, ".hex"};
    -    file = $fopen(path, "r");
    +    // Each clk_core period has vectors of its own: 1.0 ns in tests/cases, others in tests/cases/clk_core_<ps>ps.
    +    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    +    path = (period_ps == 1000) ? "tests/cases/" : $sformatf("tests/cases/clk_core_%0dps/", period_ps);
    +    path = {path, test_name, ".hex"};
    +    file = 0;
    +    if (period_ns * 1000.0 - period_ps < 1.0e-6 && period_ps - period_ns * 1000.0 < 1.0e-6)
    +      file = $fopen(path, "r");
         if (file == 0) begin
    -      finish_run({"cannot open ", path});
    +      finish_run($sformatf("no vectors for a clk_core period of %0.4f ns: cannot open %s", period_ns, path));

The test-mode bench changes its time precision only. No check, run name or
FIGURE line changed. A first form that chose the file inside a conditional
expression compiled in the simulator but not in sign-off's Verilator build
(the generated C++ lacked a ':'), and was replaced by the ``if`` above.

Bench runs before and after
---------------------------

Runs ``before1000`` and ``before1100`` are ``signoff run --only bench`` on
a checkout of release 1.3's commit ``e85971e``. Runs ``r1000`` and
``r1100`` are the whole sign-off of this release under each configuration.

=================  ==============  ==============  ==============  ==============
Run                before, 1.0 ns  before, 909 ps  after, 1.0 ns   after, 909 ps
=================  ==============  ==============  ==============  ==============
workload           pass            pass            pass            pass
realrate           pass            pass            pass            pass
core_reset         pass            pass            pass            pass
bank_reset         pass            FAIL            pass            pass
config             pass            FAIL            pass            pass
handshake_reset    pass            FAIL            pass            pass
pairing            pass            FAIL            pass            pass
saturate           pass            pass            pass            pass
apb_map            pass            pass            pass            pass
silence            pass            FAIL            pass            pass
wrap               pass            pass            pass            pass
test_mode          pass            FAIL            pass            pass
test-mode bench    pass            pass            pass            pass
clk_core applied   1.0 ns          0.91 ns         1.0 ns          0.909 ns
=================  ==============  ==============  ==============  ==============

``make bench-period-fails`` shows both ways a run must fail. At
``+period_ns=0.95`` the config run stops at once::

    ERROR [cycle 0] no vectors for a clk_core period of 0.9500 ns: cannot open tests/cases/clk_core_950ps/config.hex
    BENCH FAIL

At 909 ps, with the 1.0 ns files put in place of the 909 ps ones, it fails
on 22 cleaned beats, the first::

    ERROR [cycle 3076] EXPECT event 1757 (receive cycle 3074): expected antenna 0 data fffaffc8, seen antenna 0 data fff3ffe1

``make vectors-current`` writes both sets again and compares them byte for
byte with the committed files. With one digit of
``tests/cases/clk_core_909ps/config.hex`` changed it failed::

    vectors-current: 12 files in tests/cases are the generator's at 1.0 ns
    vectors-current: FAIL, at 0.909 ns the generator writes other files than tests/cases/clk_core_909ps holds: config.hex

Sign-off
--------

The layout of this checkout equals release 1.3's byte for byte. Run
``rebuild13`` built release 1.3's commit ``e85971e`` in a clone of its own,
and its synthesized netlist, final DEF, GDS and final netlist equal this
checkout's (SHA-256 of the DEF ``13de43e4093bde25...``, of the GDS
``50d9e39a64b2c950...``). Runs ``r1000`` and ``r1100`` judged that layout,
four threads each, side by side, in about 35 minutes::

    SIGNOFF PASS tuba_tlc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tuba_tlc_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both wrote their figures to ``runs/signoff.csv``. Every figure equals
release 1.3's except the grade's power, 24.73 mW (24.735 in the record) on
the 909 ps workload against 24.75 mW on release 1.3's 910 ps vectors. Run
``rebuild13`` also built release 1.3's hand-off views, and all 17 files
equal this checkout's.

=====================================  ==================  ==================
Figure                                 1.0 GHz (r1000)     909 ps (r1100)
=====================================  ==================  ==================
Setup at SS, hold at FF                +111.6, +13.8 ps    +40.0, +13.8 ps
Scan shift setup at SS                 +833.7 ps           +742.7 ps
Power on the workload at TT            23.13 mW            24.73 mW
Static IR drop, worse rail             0.18%               0.20%
Throughput, latency, loop              250 Msps, 2, 16     275.03 Msps, 2, 16
Bench                                  12 of 12, and       12 of 12, and
                                       test mode           test mode
Coverage, lines and branches           100%, 100%          100%, 100%
                                       (715, 304)          (715, 304)
Gate-level runs, synthesized and       24 of 24            24 of 24
final netlist
Mutants, drawn                         30 of 30            30 of 30
Mutants, control logic                 19 of 20            19 of 20
=====================================  ==================  ==================

Both configurations drew the same 34 and 21 mutants (four and one proved
equivalent). In control logic the design's own bench catches 18 of 20
(90%), the share that binds at a release. Mutant 98 (antenna 3's
``history_load`` stuck at 1) is caught only by the test-mode bench, and
mutant 103 (``u_sequencer.partial_valid`` stuck at 1) survives every run at
both periods. Release 1.3's documents gave the miss of 19 of 20 as mutant
98, but its own runs ``final13`` and ``r1000`` show mutant 103 surviving
too. The sign-off command could not prove mutant 103 equivalent, and a
formal check of it follows below.

Release runs
------------

The release runs ``rel131`` and ``rel131g`` judged the build of this
checkout (the design files of ``f573c6b``) beside the lock with
``--release``, four threads each, side by side, in about 41 minutes::

    rel131:  SIGNOFF PASS tuba_tlc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rel131g: SIGNOFF PASS tuba_tlc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` (19 of 19
items). At a release the test-mode bench does not count, so both gave the
control-logic mutants as 18 of 20 (90%, at least 70%), with survivors 98
and 103, and the drawn mutants as 30 of 30.

Hold buffers
------------

``make hold-buffer-table`` counts the 5,925 hold buffers of the final DEF by
the pin that their chain serves past the last hold buffer and any inverter
or buffer after it, and by the timing group of ``make timing-groups``, with
the chain's driver standing for the startpoint. No change was made from it.

::

    Timing group                                  functional D  scan input  D and scan   SRAM        other  All
                                                  input                     on one net   interface
    Crossings, pclk and clk_core                             0          66            0           0      0    66
    SRAM paths                                               0           0            0         343      0   343
    Lane sum, MAC lanes to the sequencer's sums              0          15            0           0      0    15
    MAC lanes: products and accumulation                     0         257            0           0      0   257
    LMS write-back and register-file write ports             0        1660            0           0      0  1660
    Basis generator products                                84         875           28           0      5   992
    Receive path                                           105         239            0           0      0   344
    Sequencer, other                                         5         578            0           0      0   583
    Transmit intake                                        257         859            4           0      0  1120
    Register bank and crossings' pclk side                  24         518            0           0      0   542
    Other                                                    0           0            0           0      3     3
    All                                                    475        5067           32         343      8  5925

Most hold buffers (5,067, 86%) sit on scan inputs, where a chain stitched
by location joins neighbouring flip-flops with short wires, and 343 serve
the SRAM interface. Of the masters, 4,529 are BUFx2 and 1,396 BUFx4. A
later power step could look at the scan inputs first.

Mutant 103
----------

With ``partial_valid`` stuck at 1, ``total_valid`` and ``estimate_valid``
are high in every cycle after reset. After each slot of antenna A the
estimate's antenna field names A three cycles before A's sum arrives, so in
those cycles A's held estimate takes the previous slot's estimate, which can
be another antenna's. A's own estimate replaces it 13 cycles after A's
accepted beat, and A's next accepted beat comes 16 cycles after at the
earliest, so no accepted beat reads the stale value. A beat of A at the
port 11 to 13 cycles after its accepted beat is dropped, but the rx path
still cleans it into ``clean_tdata`` (with ``clean_tvalid`` low) and its
error register.

Run ``proof103`` checked this with the formal tools of the machine (a miter
of the sequencer and the rx path against the same pair with the mutant,
every other input free and shared, in k-induction). Its scripts lie outside
the repository and were not committed, so the run cannot be repeated from
it.

====================================================  =============================================
Property of the pair                                  Result
====================================================  =============================================
``clean_tvalid``, ``clean_tuser``, residual powers     equal in every cycle, proven (k-induction,
equal; ``clean_tdata`` equal while ``clean_tvalid``   depth 20, 181 s; again on two full copies of
is high; the error equal where the LMS lanes load it  the pair, 1971 s)
``clean_tdata`` equal in every cycle                  fails at step 31: a dropped beat of antenna 0
                                                      cleaned with antenna 1's estimate
A valid cleaned beat with ``test_mode`` high          differs at step 67, on a core without the
                                                      crossings, intake and basis (free inputs
                                                      there), not repeated at the top
====================================================  =============================================

The proof assumed reset in the first cycle and equal power-up values in both
copies, modelled the clock gates of the two units as wires, and replaced the
squarer of the residual power by the error itself. A run with the real
squarer was stopped undecided after 42 minutes. A deliberately wrong copy
(a rounding bias of 513) made the miter fail at step 35.

In functional mode the mutant therefore changes no cleaned beat and no
register that a top reads, and shows only in ``clean_tdata`` while
``clean_tvalid`` is low, which the interface leaves undefined. In test mode
every gate is open, the LMS lanes load the error in every cycle, and the
dropped beat's error steps another antenna's taps, so a later valid beat
differs. The test-mode bench checks cleaned data only where the estimate is
zero, because adapted estimates in test mode have no reference, so a test
that catches the mutant would need bit-exact expected values of test-mode
adaptation, which neither the bench nor the model gives. The survivor stays
listed.

Fresh clone and CI
------------------

Run ``final131`` is ``make signoff`` in a fresh clone of commit ``6a878a9``
beside the lock, with an empty ``build/`` and home folder, in 42 min. That
commit differs from the release commit in the README, the integration notes
and this record only. It rebuilt the layout byte for byte (synthesized
netlist, final DEF, GDS and final netlist), and its 19 hand-off view files,
the signed-off port-slack and timing-model tables among them, equal those of
release 1.3's run ``final13``::

    == summary of release 1.3.1
    signoff-run            passed   1003 s
    signoff-run-1100mhz    passed    845 s
    vectors-current        passed     22 s
    bench-period-fails     passed      1 s
    scan-sim               passed     12 s
    xprop-sim              passed     14 s
    slvt-share             passed      1 s
    port-slack-view        passed      4 s
    check-floorplan        passed     18 s
    views-check            passed     68 s
    liberty-slack          passed     60 s
    placement-table        passed      4 s
    hold-buffer-table      passed      4 s
    worst-paths            passed    167 s
    views-compare          passed    120 s
    views-compare-fails    passed      4 s
    SIGNOFF PASS tuba_tlc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tuba_tlc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    16 passed, 0 failed

``make ci`` (``.ci/run``) passed in a fresh clone of commit ``99a624f``,
which adds NumPy's installation to the release commit, with an empty home
folder: 19 passed, 0 failed, in 8 min 14 s. Its sign-off steps ran lock,
design, bench, coverage and mutants under both configurations, 84 s for the
grade's, so the grade's coverage and mutants run in CI.

Run ``relcheck131`` is ``make signoff`` in a fresh clone of the release
commit ``3320017`` beside the lock, with an empty ``build/`` and home
folder, in 31 min. It rebuilt the same layout and views byte for byte and
passed all 16 steps, with SIGNOFF PASS and 30 checks under both
configurations, as in ``final131``.

Not done
--------

- The SRAM gate sizing still runs before routing (review row C2), and
  settings that differ slightly moved setup by up to 20 ps and the hold
  buffers by up to 600 (run 017). Both stay listed.
- No mutant draw with ``--seed 2`` was run.
