Run 021: core reset status and output hold allowance
====================================================

Release 1.5 had two faults that needed the RTL and the layout constraints,
so both went into one new layout in release 1.5's outline, pins, macros,
floorplan and grid.

READY and ANCHORED through a core reset
---------------------------------------

With the four antennas running, the streams stopped and ``rst_core_n`` held
low for 22 to 200 ns, the first ``STATE`` read after the rise returned
READY = 1 and the anchors from before the reset, and so did every read
during the reset. A top that restarts its streams at the first READY read,
as the integration notes ask, lost every beat up to the core's first copy of
its settings (the 23rd to 33rd clk_core edge, 25th to 36th at 909 ps), with
``FLAGS.NOT_READY`` set. ``tlc_apb_regs`` took the status word's ready bit
and anchors into registers that only the bank's own reset cleared, and the
status crossing's receiving end is held in reset by the core reset, so no
status set replaced them until the core's first one after the reset.

Both registers now clear on the bank reset or on the core reset synchronized
to pclk, which the bank already had. ``RESIDUAL`` and ``APPLIED`` keep their
values until the first status set after the reset, as the specification
says. The reference model and the vector generator take the same rule. Of
the locked vectors only ``core_reset.hex`` changes, at each period in one
word: the ``STATE`` read inside the third, 600-cycle core reset, from
0x00003E07 to 0x00000007. The generator raises an error for a ``STATE``
read whose data may be taken within one pclk period of the fall.

The testbench of ``tests/core_reset/`` runs the case above 20 times per run
(22 to 199 ns, presetn high), reads ``STATE`` back to back from the first
pclk edge after the fall and restarts the streams at the first READY read.

.. list-table:: Core reset status bench and the released bench's ``core_reset`` run
   :header-rows: 1

   * - Run
     - Release 1.5's register bank
     - Mended register bank
   * - ``make core-reset-status``, 1.0 ns
     - first error at the read inside the first reset, 0x00003F05 (READY 1,
       ANCHORED 0xF)
     - pass, 4,767 of 4,767 receive beats cleaned, READY at the 4th to 6th
       read after the rise
   * - the same, 0.909 ns
     - the same error
     - pass, 4,497 of 4,497
   * - bench ``core_reset`` on the regenerated vectors, both periods
     - one error, the read inside the third reset (expected 00000007, seen
       00003e07)
     - pass

``make core-reset-status-fails`` runs the bench on a copy of the RTL with
release 1.5's register bank and passes only when that copy fails at a
``STATE`` check at both periods and the RTL passes. Both targets are in CI.
``make scan-traffic`` kept its 53 passes and 43 listed misses, and the
vectors of ``tests/scan_traffic`` and ``tests/mutants_seed2`` are unchanged.

Minimum output delays of the layout
-----------------------------------

The layout constraints move the hold side of every port budget by the 5 ps
port hold allowance, so that hold repair leaves it in hand. The inputs got
``-min -5``, but the four ``set_output_delay`` lines got ``-min +5``. The
hold requirement at an output is minus its minimum output delay, so release
1.5's layout was repaired against a target 5 ps looser than sign-off's at
every output port, 10 ps away from the intended one. Sign-off's output hold
on release 1.5 still passed (the outputs have 49 ps or more at FF), so no
release 1.5 part is affected. The four lines now lower the delay by the
allowance.

``make hold-difference`` had left the output ports out, because their
sign-off slack lies above its 40 ps limit. The flow's table now holds every
output port at any slack, and each output's flow slack must lie at least the
allowance below sign-off's. Input and scan enable paths keep their rule with
the allowance taken out (within the ECO's 2 ps). ``make
hold-difference-fails`` gains a case that times the same layout under a copy
of the constraints with the old sign, which the comparison refuses.

Layouts
-------

Each layout was built by ``make gds`` from the stage that its change
touched, and judged at the stages named below before a whole sign-off.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - ``r17a``
     - the corrected RTL and constraints, release 1.5's flow
     - a timing run at 909 ps (``sig_t1100``) passed slack, electrical and
       clocks, but the hand-off constraints put the mean clk_core arrival
       at 256.9 ps at SS and 160.1 ps at FF, 23.4 and 13.0 ps later than
       release 1.2's: the tree had 8 levels where release 1.5's had 7, and
       the root stage added one more
   * - ``r17b``
     - the root stage kept only where it brings the tree-stage estimate
       nearer 245.5 ps (left out: 250.2 ps against 270.3 ps with it)
     - latency 237.0 / 148.7 ps; sign-off failed the port check at
       ``rx_tuser[0]``, whose input buffer setup repair had taken out,
       leaving two AND gates and a new buffer on the port net (the runs
       were stopped after it)
   * - ``r17c``
     - port nets kept as buffered
     - SIGNOFF PASS at both grades, but 23.22 / 24.83 mW, above release
       1.4's 23.13 / 24.735 mW: 2.94 mW in the clock group against 2.67 mW
       on release 1.5 (its layout rebuilt in ``build/release15`` and judged
       by a power run, 22.988 mW), 0.11 mW more in the trunk and 0.15 mW in
       the leaves
   * - ``r17d`` (trial ``att1`` first)
     - the tree builder's leaves aimed at 40 ps of slew, the leaf sizing's
       bound, not the libraries' 32.6 ps
     - 7 levels, 376 leaf and 40 trunk buffers (453 and 68), root stage
       kept again (252.9 ps against 233.0 without it); SIGNOFF PASS at both
       grades, 22.88 / 24.46 mW; but ``u_history_1``'s clock pin ended
       11.4 ps before its channel flip-flops at FF, against the
       specification's 10 ps
   * - ``r17e``
     - SRAM gates sized again after the leaf step
     - the second sizing kept every size; the macro pins ended at -7.1 to
       +9.1 ps at SS and -4.7 to -8.8 ps at FF; the runs below

The first final report of ``r17e`` stopped with no message after reading
the parasitics, and the same make target passed when run again on the same
database. The cause was not found.

Results
-------

Sign-off runs ``r21`` judged layout ``r17e`` under both configurations:
SIGNOFF PASS with 29 checks, figures written to ``runs/signoff.csv`` with
``--record``. Release 1.5's column comes from its runs ``r7``.

.. list-table:: Release 1.5 against this layout (runs ``r7`` and ``r21``)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Now
   * - cell area (sign-off ``cell_area_um2``)
     - 7,823.4 um2
     - 7,817.4 um2
   * - synthesized cells, placed cells, spare cells
     - 47,562; 51,562; 780
     - 47,469; 51,528; 754
   * - hold buffers, all / on scan inputs
     - 637 / 78
     - 728 / 77
   * - power at TT, 1.0 GHz: macros, clock, sequential, combinational
     - 7.86, 2.67, 5.82, 6.64 mW; 22.99 mW
     - 7.86, 2.60, 5.81, 6.59 mW; 22.85 mW
   * - power at TT, 909 ps
     - 24.58 mW
     - 24.425 mW
   * - setup at SS, functional, 1.0 GHz / 909 ps
     - +97.7 / +36.1 ps
     - +86.1 / +34.4 ps
   * - hold at FF, functional / shift; hold at SS
     - +5.8 / +5.8 ps; +20.5 ps
     - +5.4 / +5.4 ps; +17.7 ps
   * - shift setup at SS, 1.0 GHz / 909 ps configuration
     - +832.5 / +741.5 ps
     - +829.9 / +738.9 ps
   * - clk_core mean arrival SS / FF (release 1.2: 233.5 / 147.1)
     - 239.0 / 149.2 ps
     - 238.7 / 149.0 ps
   * - clk_core registers from the mean at SS, all / port registers
     - 11.6 / 9.5 ps
     - 9.8 / 6.2 ps
   * - clock slew at TT
     - 25.2 ps
     - 28.3 ps
   * - routed wire (sign-off ``wire_length_um``)
     - 331,792 um
     - 323,070 um
   * - SLVT share, IR drop at 1.0 GHz / 909 ps
     - 14.2%, 0.18 / 0.20%
     - 15.0%, 0.20% (1.42 mV) / 0.22% (1.56 mV)
   * - mutants, all / control (usual draw)
     - 30 of 30 / 19 of 20
     - 30 of 30 / 18 of 20 (runs ``r21``); 30 of 30 / 19 of 20 with the alarm case of the core reset bench (run ``m100``)

The worst setup path at SS moved to the receive inputs: with the port nets
kept as buffered, setup repair can no longer hang logic on an input port
net, as it had at ``rx_tuser[0]`` on release 1.5's layout, so that path
keeps its port buffer's delay. At 1.0 GHz the worst path is still a receive input, now
``rx_tdata[21]`` to ``u_rx_path.port_data[21]`` at +86.1 ps (release 1.5:
from ``rx_tuser[0]``, +97.7 ps). With the port nets kept as buffered, setup
repair can no longer hang logic on an input port net, as it had at
``rx_tuser[0]`` on release 1.5's layout, so those paths keep their port
buffer's delay. At 909 ps the worst is a basis generator path,
``u_basis.operand_c_i[1]`` to ``u_basis.correction_i_first[22]``, at
+34.4 ps (release 1.5: +36.1 ps).

``make hold-difference`` against the 909 ps run:

.. list-table:: Flow minus sign-off hold slack at FF (ps)
   :header-rows: 1

   * - Endpoint kind
     - Endpoints
     - Largest
     - Least
     - Margin
   * - register data input (D)
     - 2,511
     - +0.09
     - -10.35
     - 2 ps
   * - scan input (SI)
     - 8,962
     - +0.11
     - -0.08
     - 2 ps
   * - SRAM input
     - 125
     - +0.83
     - -0.04
     - 2 ps
   * - scan enable to SE pins
     - 3
     - -6.91
     - -6.92
     - -3 ps (2 ps with the 5 ps allowance taken out)
   * - other input port paths
     - 150
     - -4.33
     - -10.84
     - -3 ps (the same)
   * - output ports
     - 78
     - -11.63
     - -20.01
     - -5 ps (the allowance)

Every output port's flow slack lies at least 11.63 ps below sign-off's,
against the 5 ps allowance. The two timers count the output delays from
different reference registers (on ``r17a`` the flow's arrived at 171.8 ps
at FF against a mean of 148.3 ps), which adds to the allowance.
Under a copy of the constraints with the old sign the same layout shows
-1.63 ps at most, which ``make hold-difference-fails`` refuses.

Run ``final21``: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of ``626ad66`` beside the lock, with an empty ``build/`` and home folder,
passed 23 of 23 steps in 51 min 29 s. Both configurations gave SIGNOFF PASS
with 30 checks (the record compared), and the DEF, GDS and netlist equal
those of ``r21`` byte for byte. Under the release bars the mutants check
counts the design's own bench alone and notes mutants 100 and 103 as
survivors in control logic (18 of 20, 90%, at least 70%). Run ``ci21``: ``make ci`` in
a fresh clone of ``23055c9`` with an empty home passed 32 of 32 in 15 min
31 s, beside ``final21``.

Sign-off report excerpts
------------------------

Runs ``r21``, last lines::

    SIGNOFF PASS tuba_tlc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=7817.4 wire_length_um=3.2307e+05 power_mw=22.85 period_ns=1
             setup_slack_ns=0.086055 hold_slack_ns=0.005424 ... rx_msps=250
    SIGNOFF PASS tuba_tlc_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=24.425 period_ns=0.909 setup_slack_ns=0.034407 hold_slack_ns=0.005424 ... rx_msps=275.03

Items of the 1.0 GHz run::

    clocks port_skew/func/SS/clk_core   0.0062075 ns (at most 0.05), 0 of 141 port registers over
    clocks slew/func/TT                 28.965 ps (at most 60), 0 of 9080 pins over
    mutants control                     90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Run ``m100`` (``--only mutants`` of the 1.0 GHz configuration, with the
alarm case of the core reset bench as a second run of its extra bench)::

    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Not run or left open
--------------------

- The mutant draw with ``--seed 2`` was not rerun on the mended RTL, so
  run ``seed2b``'s 28 of 30 belongs to release 1.5's RTL.
- The formal checks of mutant 103 (``make proof-mutant-103`` and its
  cases) were not rerun; the change does not touch ``tlc_sequencer``.
- Mutant 100 is caught only by the alarm case, an extra bench run, which
  does not count at a release; under the release bars (run ``final21``) the
  control draw gives 18 of 20, with 100 and 103 as survivors.
- The SRAM clock pins meet their 10 ps budget with 0.9 ps to spare at SS,
  and nothing after the tree stage sizes them again.
