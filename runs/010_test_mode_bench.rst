Test-mode bench run and the second mutant draw
==============================================

A mutant draw with ``--seed 2`` on the frozen RTL (``sig_m2_before``, with
the eleven runs of the time) caught 28 of 30 mutants over all modules and 20
of 20 in control logic. That is above the bar, but it left two survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 271 s
           note: survivor 3 (all): rtl/tlc_sync.v:24: '~reset_in_n' stuck at 1, in the logic of u_sync_bank_core.reset_out
           note: survivor 13 (all): rtl/tlc_sequencer.v:274: u_sequencer.mac_group[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 2)

Test-mode bypass
----------------

Survivor 3 holds the core ends of both handshakes in reset whenever
``test_mode`` is high. Every run held ``test_mode`` low, so no run reached
the bypass, and coverage excluded it for the same reason.

The bench now has a twelfth run, ``test_mode``, which holds ``test_mode``
high from power-up. Its vectors come from the generator with the release
latencies of test mode. The core sees beats from the cycle in which
``rst_core_n`` rises, the bank resends its set at the first pclk edge after a
reset pin rises, and ``apb_pready`` rises at that edge. These results of the
run tell test mode from the synchronized release:

.. list-table::
   :header-rows: 1

   * - Case
     - Test mode
     - Synchronized release
   * - ``apb_pready`` after ``presetn`` rises, at power-up and after a bank
       reset in mid-traffic
     - high from the first pclk edge
     - high from the third edge
   * - receive beats 16 and 20 cycles after ``rst_core_n`` rises, after a
       core reset in mid-traffic that ends just after a pclk edge
     - cleaned, because the set arrives at the 12th clk_core edge
     - dropped as not ready up to the 32nd edge
   * - ``RESIDUAL[0]`` and ``RESIDUAL[1]`` after that core reset
     - include those two beats
     - differ

The run also has a beat in the first cycle after the core reset and a read of
``ANT_CFG[0]`` in the first pclk cycle after the bank reset. A later beat
before ready sets ``NOT_READY`` in either case, so the flag does not tell the
two releases apart.

In test mode every clock gate is open, and the tap registers of the
register file take their write enable from their gate alone. So in test mode
the taps are written in every slot, whatever the kind of beat and the freeze
bit, from update terms that reload in every cycle. The cleaned samples of
normal beats then no longer follow the model, and the run keeps to beats with
an estimate of zero: antennas 0 and 1 only receive and stay unanchored,
antennas 2 and 3 only transmit, and antenna 2 takes a first and a second beat
at the end. The run takes 0.05 s of the twelve runs' 2.7 s (``sig_bench1``).

With the bypass removed from a copy of ``tlc_sync``, the run fails with ten
errors, among them:

.. code-block:: text

   ERROR [cycle 30] apb_pready is 0 with the bank out of reset
   ERROR [cycle 1683] EXPECT event 480 (receive cycle 1681): expected antenna 0 data 262bd267, no cleaned beat

``make bench-test-mode-fails`` repeats that case in CI. The coverage
exclusion of the bypass is removed, and coverage still passes with only the
three clamp exclusions of the basis generator (``sig_fn``).

Partial estimate
----------------

Survivor 13 makes the drain of the estimate pipeline start at MAC group 1 as
well as at group 3. Each slot then writes a partial estimate, the sum of
groups 0 and 1, to the antenna's held estimate two cycles before the full
one. Counted from the cycle in which the receive beat is at the port, the
partial is held in cycles 12 and 13 and the full estimate from cycle 14 on.

Only a beat of the same antenna reads the held estimate, in the cycle after
it is at the port. A beat that reads the partial is therefore at the port in
cycle 11 or 12, less than 16 cycles after the accepted one, and is always
dropped. It gives no cleaned beat. It only loads ``clean_tdata`` while
``clean_tvalid`` stays low, and the error register. The LMS lanes copy the
error register only at the end of cycle 2 of an accepted beat, before any
later beat can change it, and the residual power takes it only for an
accepted beat. The next accepted beat of the antenna is at the port in cycle
16 at the earliest and reads the full estimate. A slot always runs its four
groups, because accepted beats are at least four cycles apart, and a core
reset clears the whole estimate path. So in functional mode the mutant
changes ``clean_tdata`` only in cycles in which ``clean_tvalid`` is low,
which the interface leaves undefined.

A copy of the RTL with this mutant was simulated on traffic with a dropped
antenna 0 beat 11 cycles after each of four accepted ones. The bench passed,
and ``clean_tdata`` differed from the frozen RTL's in exactly four cycles,
each with ``clean_tvalid`` low. In test mode the open gates let such a
dropped beat's error into the LMS update terms, so the mutant can reach
cleaned samples there, but test mode keeps no model of the taps. The mutant
stays a survivor and is listed in the README.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - ``--seed 2``, all modules
     - 28 of 30 (``sig_m2_before``)
     - 29 of 30 (``sig_m2``)
   * - ``--seed 2``, control logic
     - 20 of 20
     - 20 of 20
   * - ``--seed 2``, survivors
     - 3 and 13
     - 13
   * - default draw, all modules and control logic
     - 30 of 30 and 20 of 20 (``full2``)
     - 30 of 30 and 20 of 20 (``sig_fn``, ``sig_m0``)

In ``sig_m2`` the ``test_mode`` run caught mutant 3. The gate-level check
(``sig_gate``) passed all twelve runs, ``test_mode`` included, from three
random starts and from all ones, on the synthesized and the routed netlist of
the layout of commit ``3e052cc``, which has the frozen RTL. The rest of the
sign-off was not rerun.
