Tuba-TLC interface
==================

This document gives what you see at the ports and in the registers of
``tuba_tlc``, with the outcome wherever two requests meet on one resource. The
arithmetic behind the cleaned samples is in the specification (Tuba-TLC
specification).

Ports
-----

All streams are AXI4-Stream without TREADY, on ``clk_core``. The block takes
every valid beat that obeys the spacing rules below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assert
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     -
     - register bank reset, active low, asynchronous assert
   * - ``tx_tdata``
     - in
     - 64
     - clk_core
     - {x2_Q, x2_I, x1_Q, x1_I}, each Q1.15
   * - ``tx_tuser``
     - in
     - 2
     - clk_core
     - antenna of the transmit beat
   * - ``tx_tvalid``
     - in
     - 1
     - clk_core
     - transmit beat valid
   * - ``rx_tdata``
     - in
     - 32
     - clk_core
     - {Q, I} of the receive sample, Q1.15
   * - ``rx_tuser``
     - in
     - 2
     - clk_core
     - antenna of the receive beat
   * - ``rx_tvalid``
     - in
     - 1
     - clk_core
     - receive beat valid
   * - ``clean_tdata``
     - out
     - 32
     - clk_core
     - {Q, I} of the cleaned sample e, Q1.15
   * - ``clean_tuser``
     - out
     - 2
     - clk_core
     - antenna of the cleaned beat
   * - ``clean_tvalid``
     - out
     - 1
     - clk_core
     - cleaned beat valid, two cycles after its receive beat
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - protection type, ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - low while the bank is in reset, else high
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - error response
   * - ``alarm``
     - out
     - 1
     - pclk
     - divergence alarm, OR of the alarm causes
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: bypasses reset synchronizers, enables the scan outputs; up
       to release 1.3.1 also opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - clk_core, pclk (from release 1.4, in test mode)
     - scan shift enable; from release 1.4 also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - clk_core, pclk
     - scan chain inputs (chain 7 is on pclk)
   * - ``scan_out``
     - out
     - 8
     - clk_core, pclk
     - scan chain outputs, low while ``test_mode`` is low

Streams
-------

A beat is at the port in the cycle in which its TVALID is high at the rising
edge of ``clk_core``. Call that cycle 0 of the beat.

Receive beats
   A receive beat is accepted when the core is ready, it comes at least four
   cycles after the previous accepted receive beat, and at least 16 cycles
   after the previous accepted receive beat of the same antenna. A beat that
   breaks either spacing rule is dropped: it gives no cleaned beat, sets the
   antenna's receive-drop flag, and still advances the antenna's receive
   count. Every accepted beat gives exactly one cleaned beat, with the same
   TUSER, at cycle 2. Cleaned beats leave in the order of their receive beats.
   A receive stream must carry every sample of its antenna, because the
   pairing counts beats.

Transmit beats
   A transmit beat is accepted when the core is ready and it comes at least
   four cycles after the previous accepted transmit beat. A beat that breaks
   the rule is dropped and sets the transmit-drop flag of its antenna. It does not advance
   the antenna's transmit count, because the history has no word for it, so
   the pairing of that antenna moves by one beat. Write the re-anchor bit of
   the antenna to restore it.

Beats while the core is not ready
   In core reset, beats are ignored. After the core reset ends and before the
   core is ready, beats are dropped and set the not-ready flag. They do not
   advance any count.

Transmit and receive beats of one antenna in one cycle
   The transmit beat counts as earlier: the receive beat sees it in the
   transmit count.

Transmit write and generator read on one SRAM
   Both happen inside the block. The write takes the cycle and the read moves
   to the next one. Because accepted transmit beats are at least four cycles
   apart, one retry is always enough. The generator always gets the beat that
   the pairing names, as the history stood when its receive beat arrived, so
   the cleaned samples do not depend on where the transmit beats fall.

Clock gating
   From release 1.2 each SRAM is clocked only in the cycles in which it is
   written or read, and the held registers and pipeline stages of the core
   are clocked only in the cycles in which they load (the specification,
   Clock gating and test, lists every gated group). Nothing of this shows at
   the ports or in the registers: beats, cleaned samples, flags, residual
   powers, apply points and their timing are those of release 1.1. Up to
   release 1.3.1 every gate is open while ``test_mode`` is high. From release
   1.4 every gate is open while ``scan_en`` is high, and with ``test_mode``
   high and ``scan_en`` low each gate follows its enable, so in test mode a
   frozen antenna's taps hold.

Registers
---------

The bank decodes 32-bit registers at 12-bit byte addresses. Address bits 1
and 0 are ignored. Every access completes with no wait state once the bank is
out of reset. An access to an unmapped address, or a write to a read-only
register, completes with ``apb_pslverr`` high and changes nothing; a read of
an unmapped address returns zero. Writes honour ``apb_pstrb`` byte by byte.
``apb_pprot`` is ignored. A read returns the register as it stood before the
pclk edge that precedes the edge at which the access completes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x544C_VVLL
     - [31:16] 0x544C, [15:8] version VV (1 up to release 1.3.1, 2 in
       releases 1.4 and 1.5, whose function and registers are the same),
       [7:0] FIR_LENGTH (LL)
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0xFFFF_FFFF
     - alarm threshold on the residual power
   * - 0x00C
     - ``REANCHOR``
     - W
     - 0
     - [3:0] write 1 to re-anchor antenna a at its next beat; reads as zero
   * - 0x010 + 4a
     - ``ANT_CFG[a]``
     - RW
     - 0x0000_8800
     - [7:0] DELAY, [11:8] MU, [15:12] MU_C, [16] FREEZE_TAPS,
       [17] FREEZE_C, [18] ALARM_EN
   * - 0x020
     - ``FLAGS``
     - RW1C
     - 0
     - [3:0] HISTORY_MISS[a], [7:4] RX_DROP[a], [11:8] TX_DROP[a],
       [12] NOT_READY
   * - 0x024
     - ``ALARM``
     - RW1C
     - 0
     - [3:0] CAUSE[a]
   * - 0x028
     - ``STATE``
     - RO
     - 0
     - [7:0] SET_SENT, [8] BUSY, [9] READY, [13:10] ANCHORED[a]
   * - 0x030 + 4a
     - ``RESIDUAL[a]``
     - RO
     - 0
     - residual power P of antenna a
   * - 0x040 + 4a
     - ``APPLIED[a]``
     - RO
     - 0
     - [15:0] receive count N of the beat that applied the latest set,
       counted before that beat, [23:16] its set number

Fields not listed read as zero and ignore writes. Every address that is not
in the table is unmapped.

Configuration registers
   A write to ``ANT_CFG[a]``, or a write of a one to any of bits 3:0 of
   ``REANCHOR`` with ``apb_pstrb[0]`` high, makes the bank send a new set, as
   the specification describes under Crossings. No other write does.
   ``SET_SENT`` gives the number of the latest set sent and ``BUSY`` is high
   while its transfer is open. ``SET_SENT`` and ``BUSY`` change at the pclk
   edge at which a set is sent, one edge after the write that sends it (or
   when the open transfer is acknowledged), so a ``STATE`` read issued back to
   back with that write still shows the previous set. ``APPLIED`` keeps only
   the latest apply point of each antenna, so write the next set only after
   ``APPLIED`` of every antenna in use shows the previous set's number, if you
   need every apply point. A one written to ``REANCHOR[a]`` puts a re-anchor
   request for antenna a into the next set only, and the antenna's next
   accepted receive beat anchors afresh. ``ANCHORED[a]`` keeps showing the old
   anchor while the request waits, and follows that beat. ``ALARM_EN`` and
   ``THRESHOLD`` stay in the bank.

Status registers
   ``RESIDUAL``, ``APPLIED``, ``READY``, ``ANCHORED`` and the flags follow the
   core through the status handshake, about 35 ns behind it. Read them when
   the traffic has paused for 100 clk_core cycles if you need exact values.
   A core reset clears ``READY`` and ``ANCHORED`` at the first or second pclk
   edge after ``rst_core_n`` falls, so a ``STATE`` read that completes at the
   fourth pclk edge after the fall or later returns them as zero. ``READY``
   then reads one again only after the core has become ready, and each
   ``ANCHORED[a]`` only after antenna a has anchored again, each from the
   status set that shows it. ``RESIDUAL`` and ``APPLIED`` keep their last
   values until the first status set after the core reset replaces them.

Flags and alarm
   A flag or cause is set by its event and cleared by writing a one to it. A
   set and a clear in the same pclk cycle leave it set. A cleared cause of an
   enabled antenna is set again by the next status set whose residual power
   for that antenna is above ``THRESHOLD``.

History misses
   ``HISTORY_MISS[a]`` is set when the generator reads, for antenna a, a
   transmit beat that lies 258 beats or more behind the newest one, so that
   no history can hold it. That covers a beat that has been overwritten, one
   that has not arrived yet (a delay lowered past the newest beat, or a
   transmit stream that has stopped), and one further back than the history
   reaches. A read of a nearer beat that came before the antenna's first
   transmit beat since the core reset is a start-up read: it gives a zero
   basis sample and sets no flag. A re-anchor keeps the history and the
   written count, so the reads after it follow the same rule. This is
   release 1.1's rule. Release 1.0 also
   sets the flag on start-up reads, so with it every core reset sets the
   flags of the antennas that start.

Accesses that meet
------------------

APB write while a configuration transfer is open
   The register takes the write at once. The open transfer is not changed,
   and the next set, which carries the write, is sent as soon as the open one
   is acknowledged.

Configuration write during a core reset
   A write that completes after ``rst_core_n`` falls and before the bank
   sends the set that follows the core reset adds no set of its own. That
   set carries it. A write that completes at the edge at which that set is
   sent gets the next set. When ``presetn`` rises during a core reset, the
   bank sends set number 1 once both resets have ended.

Reset of either side in any phase of a transfer
   Both ends of both handshakes return to idle, the word in flight is
   discarded, and the bank sends a complete set once both sides are out of
   reset. The core never loads a mix of two sets.

Reset asserted during an access
   Flip-flops reset at the first edge of their clock after the pin falls. An
   APB access that completes at the first pclk edge after ``presetn`` falls
   is acknowledged and its write is lost, and a cleaned beat that is valid at
   the first clk_core edge after ``rst_core_n`` falls still leaves the block.

First cycle after a reset
   Beats at the first two clk_core edges after ``rst_core_n`` rises are
   ignored. From the third edge they are dropped as not ready (flag
   NOT_READY), up to the edge at which the core copies a set, the 23rd to
   33rd clk_core edge after the pin rises (25th to 36th at the 1.1 GHz
   grade) with ``presetn`` high. A beat at that edge or later is accepted.

   After ``presetn`` rises, ``apb_pready`` goes high at the
   third pclk edge, and an APB access whose setup phase starts in the first
   pclk cycle after the rise waits for it and then completes normally.
