Tuba-TLC specification
======================

Tuba-TLC removes transmitter-leakage third-order products from the receive
samples of four antennas. For each antenna it keeps the recent history of the
two transmit carriers, forms two basis signals from them, filters each basis
with an adaptive FIR, and subtracts the sum from the receive sample. The block
is hardened flat as ``tuba_tlc`` on ASAP7 at 1.0 GHz, with four 256x64 SRAM
macros. This document is the specification that the RTL, the reference model
and the testbench are written from. What is visible at the ports and in the
registers is given in the interface document (Tuba-TLC interface).

Data flow
---------

A transmit beat carries the two carrier samples x1 and x2 of one antenna. It
enters that antenna's history, which holds the 258 newest transmit beats of
the antenna: the two newest in flip-flops and the 256 before them in the
antenna's SRAM.

A receive beat r of antenna a is cleaned at once with an estimate y that was
computed before the beat arrived. The error e = r - y leaves the block as the
cleaned sample. The same error updates the taps of antenna a, and the updated
taps, applied to the regressor of the next beat, give the estimate for the next
beat of antenna a.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - TX intake
     - ``tlc_tx_intake``
     - TX port register, spacing check, per-antenna counts, two-word flip-flop
       history, SRAM write and read arbitration
   * - History
     - ``tlc_sram_256x64`` (x4)
     - wrapper around ``fakeram_256x64``
   * - Basis generator
     - ``tlc_basis``
     - u3, u5, decorrelator u5' = u5 - c*u3, sign-data LMS of c per antenna
   * - Register file
     - ``tlc_regfile``
     - windows and taps of the four antennas, in L/2 banks
   * - MAC lanes
     - ``tlc_mac_lane`` (x L/2)
     - complex multiply of tap and regressor, accumulation
   * - LMS lanes
     - ``tlc_lms_lane`` (x L/2)
     - sign-data tap update with saturation
   * - RX path
     - ``tlc_rx_path``
     - RX port register, spacing check, estimate per antenna, e = r - y,
       output register, residual power
   * - Sequencer
     - ``tlc_sequencer``
     - anchors and start-up per antenna, configuration apply, four-cycle slot
       schedule, lane and bank enables
   * - Register bank
     - ``tlc_apb_regs``
     - APB4 slave on pclk, configuration and status registers, alarm
   * - Crossings
     - ``tlc_cdc_config``, ``tlc_cdc_status``, ``tlc_sync``
     - word-set handshakes and reset synchronizers
   * - Clock gate
     - ``tlc_clock_gate``
     - wrapper around the ICG cell, with its test enable on ``test_mode``
       (``scan_en`` from release 1.4)

L is the FIR length per branch, the parameter ``FIR_LENGTH`` of ``tuba_tlc``.
It is 4, 6 or 8, and the number of lanes of each kind is L/2. Each antenna has
2L taps (L for u3 and L for u5'), so one antenna's taps always take four
cycles on L/2 lanes.

Number formats
--------------

All values are two's complement integers. A format Qm.n has m integer bits
(sign included) and n fraction bits. Two operators are used at every rounding
point.

``rnd(v, s)``
   Shift v right by s bits, rounding to nearest with ties away from zero:
   ``(v + 2^(s-1) - (v < 0 ? 1 : 0)) >>> s``.

``sat(v, w)``
   Clamp v to the range of a w-bit signed integer, -2^(w-1) to 2^(w-1) - 1.

Every product is kept at full precision until its rounding point. The LMS
updates use an arithmetic shift right, which truncates toward minus infinity.
The complex sign ``csgn(z)`` has the components sgn(Re z) and sgn(Im z), each
-1, 0 or +1, with 0 for a zero component.

.. list-table:: Formats
   :header-rows: 1

   * - Value
     - Width
     - Format
   * - x1, x2, r, y, e (each of I and Q)
     - 16
     - Q1.15
   * - s = x1^2, u3, u5, u5'
     - 16
     - Q1.15
   * - gain g = 2|x1|^2 + 3|x2|^2
     - 17 (never negative)
     - Q5.12
   * - window entries (u3 and u5')
     - 12
     - Q1.11
   * - taps w, coefficient c
     - 16
     - Q2.14
   * - residual power P
     - 32 (unsigned)
     - Q2.30

Basis generator
---------------

For each basis sample the generator reads one transmit beat (x1, x2) of the
antenna. A beat that is not in the history is read as x1 = x2 = 0. With I and
Q written as suffixes, the sample is computed as follows.

.. code-block:: text

   s_I   = sat(rnd(x1_I*x1_I - x1_Q*x1_Q, 15), 16)
   s_Q   = sat(rnd(2*x1_I*x1_Q, 15), 16)
   u3_I  = sat(rnd(s_I*x2_I + s_Q*x2_Q, 15), 16)
   u3_Q  = sat(rnd(s_Q*x2_I - s_I*x2_Q, 15), 16)
   g     = rnd(2*(x1_I^2 + x1_Q^2) + 3*(x2_I^2 + x2_Q^2), 18)
   u5_I  = sat(rnd(u3_I*g, 12), 16)
   u5_Q  = sat(rnd(u3_Q*g, 12), 16)
   v_I   = rnd(c_I*u3_I - c_Q*u3_Q, 14)
   v_Q   = rnd(c_I*u3_Q + c_Q*u3_I, 14)
   u5d_I = sat(u5_I - v_I, 16)
   u5d_Q = sat(u5_Q - v_Q, 16)

The gain g lies between 0 and 40,960, so it never saturates. The window
entries are ``sat(rnd(u3, 4), 12)`` and ``sat(rnd(u5d, 4), 12)`` for each
component.

The decorrelator coefficient c of the antenna is then updated by sign-data
LMS, unless its freeze bit is set:

.. code-block:: text

   (k_I, k_Q) = csgn(u3)
   h_I = u5d_I*k_I + u5d_Q*k_Q
   h_Q = u5d_Q*k_I - u5d_I*k_Q
   c_I = sat(c_I + (h_I >>> mu_c), 16)
   c_Q = sat(c_Q + (h_Q >>> mu_c), 16)

The sample uses the coefficient left by the antenna's previous basis sample,
which is the latest one. A zero transmit beat gives u3 = 0, so c does not
move.

Estimate and tap update
-----------------------

The window of a beat holds the basis samples of that beat and the L - 1
beats before it: entry 0 is the newest. Call the entries U3[k] and U5[k], and
the taps W3[k] and W5[k], for k = 0 to L - 1. The estimate is a full-precision
sum of 2L complex products, rounded once:

.. code-block:: text

   A_I = sum over k and both branches of (W_I*U_I - W_Q*U_Q)
   A_Q = sum over k and both branches of (W_I*U_Q + W_Q*U_I)
   y_I = sat(rnd(A_I, 10), 16)
   y_Q = sat(rnd(A_Q, 10), 16)

The cleaned sample is ``e = sat(r - y, 16)`` for each component. The error
then updates every tap with the window of the same beat, unless the antenna's
tap freeze bit is set:

.. code-block:: text

   (k_I, k_Q) = csgn(U[k])
   g_I = e_I*k_I + e_Q*k_Q
   g_Q = e_Q*k_I - e_I*k_Q
   W_I[k] = sat(W_I[k] + (g_I >>> mu), 16)
   W_Q[k] = sat(W_Q[k] + (g_Q >>> mu), 16)

Residual power
--------------

Each accepted receive beat of antenna a updates the residual power of the
antenna from its cleaned sample, in unsigned arithmetic:

.. code-block:: text

   p = e_I^2 + e_Q^2
   P = P - (P >> 6) + (p >> 6)

P starts at zero and never exceeds 2^31, which a full-scale error of
(-32768, -32768) reaches and holds.

Pairing and start-up
--------------------

Counts
~~~~~~

Each antenna has a transmit count W and a receive count N, both 16 bits wide
and modular. They restart at zero when the core becomes ready (see Resets).
W counts the transmit beats of the antenna that were accepted. N counts the
receive beats of the antenna that arrived while the core was ready, accepted
or dropped by the spacing rules. Each antenna also keeps the number of
transmit beats accepted since the core became ready, saturated at 511 (the
written count). Receive beat N is the beat that arrived when N was N.

A transmit beat and a receive beat in the same cycle are ordered with the
transmit beat first. So the W seen by a receive beat counts every transmit
beat at the port in the same cycle or earlier.

History
~~~~~~~

Transmit beat number t (the beat that arrived when W was t) is in the
history while ``d = (W - 1 - t) mod 2^16`` is less than both 258 and the
written count. Beats with d of 0 and 1 are in flip-flops, and beats with d
from 2 to 257 are in the SRAM at address ``t mod 256``. A transmit beat at the
port in cycle c moves the flip-flop words down at the end of cycle c + 1, and
the word that leaves them is written to the SRAM in cycle c + 2. A generator
read of the same SRAM in that cycle moves to the next one. The generator
judges and selects its word as the history stood after the transmit beats
that its receive beat counted, however the later transmit beats of the
antenna fall. A read of any other beat gives x1 = x2 = 0.

Such a read sets the antenna's history-miss flag when d is 258 or more,
because no history holds that beat: it has been overwritten, it has not
arrived yet (d wraps round to near 2^16), or it lies further back than the
history reaches. A read with d below 258 that is outside the history is a start-up
read, of a beat from before the antenna's first transmit beat since the core
became ready (d at least the written count), and sets no flag. Start-up reads
are the ones made while the history fills after a core reset, so a set flag
always means that the pairing points outside the history.

A re-anchor keeps the history and the written count, because the beats
written before it are still the antenna's transmit signal, so reads after a
re-anchor follow the same rule. Because d is modular, the counts wrap after
65,536 beats without any effect on a running antenna. If an antenna's
transmit stream stops while its receive stream runs on for about 65,000
beats, d wraps below 258 again and the old words are read without a flag.
The flag has been set by then, and the antenna needs a re-anchor once its
transmit stream restarts. Release 1.0 set the flag on start-up reads too
(see Releases).

Anchor
~~~~~~

An antenna is anchored at the first receive beat that it accepts while its
written count is at least 1. The beat captures K = W and A = N. From then on,
receive beat N of the antenna is paired with transmit beat

.. code-block:: text

   t(N) = (K - 4 + (N - A) - D) mod 2^16

where D is the antenna's delay, from 0 to 255. The offset of 4 puts the beat
that a delay D asks for one beat inside the history, so a rate difference of
one beat between the two streams in either direction still finds it.

The generator works two beats ahead. When receive beat N of an anchored
antenna is accepted, the generator reads transmit beat t(N + 2), judged
against the W and written count seen by beat N, and the result enters the
window with beat N + 1's slot (see Slot schedule).

Start-up
~~~~~~~~

Each accepted receive beat has one of four kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - When
     - Estimate
     - Adapts
     - Generator
   * - unanchored
     - antenna not anchored, and the written count is 0
     - zero
     - no
     - not started
   * - first
     - the anchor beat, or the first beat accepted after a dropped receive
       beat of the antenna
     - zero
     - no
     - starts t(N + 2)
   * - second
     - the beat after a first beat
     - zero
     - no
     - starts t(N + 2)
   * - normal
     - any other beat of an anchored antenna
     - from the taps
     - yes
     - starts t(N + 2)

A first beat clears both windows of the antenna and discards its staged
sample, so the window for the beat after it is all zero. The taps and c are
kept. A dropped receive beat of an anchored antenna makes the next accepted
beat a first beat, but does not move the anchor, so the pairing still follows
the counts.

A set with a re-anchor request for an antenna ends its anchor at the
antenna's next accepted beat (see Configuration). The core keeps the request
until that beat, even if later sets arrive first. That beat is then treated
as if the antenna had never been anchored, so it anchors afresh with the
current W and N when the written count is at least 1.

An unanchored beat opens no slot: the windows, taps and c of the antenna stay
as they are. Beats that do not adapt still give their error to the residual
power, and cleaned samples of every kind leave the block.

Slot schedule
-------------

Receive beats are accepted at most one every four cycles, and each accepted
beat opens a four-cycle slot of its antenna. Cycle 0 is the cycle in which the
beat is at the port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - beat captured in the RX port register
   * - 1
     - spacing and ready check, configuration apply, kind of beat;
       e = sat(r - y), captured in the output register;
       generator request issued
   * - 2
     - cleaned beat at the port; e carried to the lanes
   * - 3 to 6
     - LMS lanes read, update and write back one tap group per cycle
   * - 4 to 7
     - MAC lanes read each group one cycle after its update, with the window
       of the next beat
   * - 5 to 10
     - multiplier pipeline (two stages) and accumulation over the four groups
   * - 11
     - sum over the lanes, low and high halves apart
   * - 12
     - carry of the low halves (two bits, enough for up to four lanes) into
       the high sum
   * - 13
     - rounding and saturation
   * - 14
     - estimate carried to the antenna's register in the RX path
   * - 15 to 16
     - margin
   * - 2 to 15
     - generator: history read in cycle 2 (cycle 3 after a retry), word
       selected, basis pipeline from cycle 5, c update, staged sample written
       by the end of cycle 15

The port-to-port latency is 2 cycles against a limit of 4. The next beat of
the antenna can arrive at cycle 16 and is cleaned in cycle 17, so the loop
uses at most 16 cycles. The estimate is in place by the end of cycle 14, so
two cycles of the loop are spare. A beat of the same antenna less than 16
cycles after its accepted beat breaks the interface's spacing rule and is
dropped, so no beat reads an estimate before its cycle 17. The sum over the
lanes takes two cycles because the single 33-bit add of the three lane sums
missed the 1.1 GHz grade by 44.1 ps on release 1.2's layout (run 016, the
worst path of the block there). Its stage registers, valid bit and antenna
tag sit in the sequencer on the free-running clk_core, as the total does. A later
pipeline stage must take one of the spare cycles and is recorded here.

Tap groups and window advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2L taps of an antenna form four groups of L/2, visited oldest first:

.. list-table::
   :header-rows: 1

   * - Group
     - LMS cycle
     - MAC cycle
     - Entries (lane j takes the entry in column j)
   * - 0
     - 3
     - 4
     - u3 entries L/2 to L - 1
   * - 1
     - 4
     - 5
     - u3 entries 0 to L/2 - 1
   * - 2
     - 5
     - 6
     - u5' entries L/2 to L - 1
   * - 3
     - 6
     - 7
     - u5' entries 0 to L/2 - 1

Bank j of the register file holds, for every antenna, entries j and j + L/2
of both windows and the four taps with those indices. In the cycle in which
the LMS lanes read a group, each window entry k of that group takes entry
k - 1 at the end of the cycle, and entry 0 takes the staged sample in the
cycle of group 1 (u3) or group 3 (u5'). So the LMS lanes read the window of
beat N and the MAC lanes, one cycle later, read the window of beat N + 1 from
the same place. The taps of a group are written at the end of their LMS cycle
and read by the MAC lanes in the next cycle. For a first beat, every entry of
the group is written with zero instead.

A beat that does not adapt leaves the taps as they are but still advances the
windows, and the MAC lanes still form the estimate for the next beat.

Configuration
-------------

Each antenna has a delay D (8 bits), a tap step mu (4 bits), a coefficient
step mu_c (4 bits), a tap freeze bit and a coefficient freeze bit, and a set
can carry a re-anchor request. The register bank on pclk holds them, and
sends all four
antennas' settings as one numbered set through a handshake. The core copies
the set into a shadow register.

Each accepted receive beat of antenna a applies the shadow set if a set has
arrived since antenna a last applied one. The beat then uses the new
settings for everything it does: its tap update (mu, tap freeze), the basis
sample it starts (D, mu_c, coefficient freeze) and any re-anchor request
that has arrived for the antenna. A write of one to an antenna's re-anchor
bit puts a request into the next set only, so a request is never lost and a
reset of the bank sends none. The apply point (the set number and the beat's N) is reported in status. So a
change never splits the update of one beat, and the reference model can apply
each set at the reported beat.

A set number is 8 bits and counts the sets sent since the bank left reset,
modulo 256. The first set after a reset of the bank is number 1. The number
only identifies the set in status: an antenna applies every set that arrives,
whatever its number.

Crossings
---------

The configuration set and the status set each cross with a two-phase toggle
handshake. The sender captures its word set in a held register and toggles
its request. The receiver synchronizes the request through two flip-flops,
copies the held word into its own register when the synchronized request
differs from its acknowledge, and toggles its acknowledge. The sender
synchronizes the acknowledge in the same way and sends nothing new until it
matches. The held word never changes while a transfer is open.

The bank sends a configuration set when ``ANT_CFG`` is written or a one is
written to ``REANCHOR``, when the bank leaves reset, and when the core leaves
reset. A write while a transfer is open is kept in the register, and
the next set, sent as soon as the open one is acknowledged, carries it.

The core sends a status set whenever no status transfer is open. Status holds
the residual power of each antenna, the apply points, the anchored state, the
ready bit and the event bits since the previous status set. The bank ORs the
event bits into its sticky flags.

Both ends of each handshake are reset by either reset, each synchronized into
the end's own clock, so a reset on one side in any phase of a transfer leaves
neither side waiting and delivers no mixed word.

Nominal latencies
~~~~~~~~~~~~~~~~~

With clocks whose edges never coincide, a configuration write that completes
at pclk edge P is sent at pclk edge P + 1 (or once an open transfer is
acknowledged), and the core copies it at the third clk_core edge after that.
A receive beat captured at that edge or later applies it. After
``rst_core_n`` rises, the core end of the handshake leaves reset at the
second clk_core edge, and the first set arrives some cycles later, depending
on the phase of the two clocks:

=================  ==================  ======================  =======================
clk_core period    pclk period in      cycles after the core   clk_core edge after
                   clk_core cycles     end leaves reset        ``rst_core_n`` rises
=================  ==================  ======================  =======================
1.0 ns (1.0 GHz)   10                  21 to 31 (21 to 30)     23rd to 33rd
                                                               (23rd to 32nd)
909 ps (grade)     11.001              23 to 34 (23 to 34)     25th to 36th
                                                               (25th to 36th)
=================  ==================  ======================  =======================

The figures come from the crossing timing of the vector generator, whose
latencies are calibrated against the RTL, for ``rst_core_n`` rising at any
phase of the two clocks; those in brackets are for a rise at a falling
clk_core edge, as the bench drives it. ``model/crossing_figures.py`` prints
them. The bench's vectors of each period are written with the same timing
and place no receive beat near a predicted copy (from two cycles before a
set's copy to the copy, and from three cycles before to one after the first
copy after a core reset), so a passing run bounds each crossing to that
margin rather than fixing its edge. Real clocks
can move each crossing by one cycle of the receiving
clock, which is why the apply point is reported, and a top should wait for
the ready bit rather than count cycles.

Resets
------

``rst_core_n`` and ``presetn`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in each clock
domain that uses it. In test mode the synchronizers are bypassed, so the
reset pins drive the flip-flops directly. Every other flip-flop uses its
synchronized reset synchronously.

A ``presetn`` pulse must last at least two pclk cycles. A ``rst_core_n``
pulse must last at least two pclk cycles and two clk_core cycles (22 ns),
because the pclk end of the configuration handshake must see it. With a
shorter pulse the core end can leave reset before the pclk end is reset, and
then copy the previous set once more before the fresh one arrives.

While the synchronized core reset is asserted, every clock gate in the core
with flip-flops behind it is open, so the synchronous reset reaches the gated
flip-flops. The SRAM gates open only for accesses, because no flip-flop sits
behind them.

Every flip-flop but the synchronizers' resets at the first edge of its
clock after the pin falls. A cleaned beat or an APB access that completes at
that edge still completes, and the registers it wrote are reset with the
rest.

Core reset alone
   The core is in reset from the moment the pin falls until the second
   clk_core edge after it rises. Transmit and receive beats in that time are
   ignored and ``clean_tvalid`` is low. A receive beat less than four cycles
   before the reset asserts may lose its cleaned beat. Taps,
   coefficients, windows, staged samples, estimates, counts, anchors, residual
   powers and the shadow set return to zero. The SRAM contents stay. After
   the reset ends the core is not ready: it drops transmit and receive beats
   (and sets the not-ready flag) until it has copied a configuration set from
   the bank, which the bank sends because the core end of the handshake left
   reset. The counts start from zero at that point.

   The bank clears its copies of the ready bit and the anchored state with
   the core reset synchronized to pclk, which asserts as the pin falls, and
   receives no status set until the core sends one after the reset. The
   ready bit stays clear until a status set shows the core ready, and each
   anchored bit until a status set shows that antenna anchored. The
   residual powers and apply points in the bank keep their last values until
   the first status set after the reset replaces them.

Bank reset alone
   APB transfers wait (``apb_pready`` is low) while the bank is in reset.
   The registers, flags and alarm return to their reset values. The core keeps
   running with its last settings. When the bank leaves reset it sends its
   reset values as set number 1, which the antennas apply at their next beats
   as for any other set.

Register bank and alarm
-----------------------

The register map is in the interface document. The bank evaluates the alarm
each time it receives a status set: the alarm cause of antenna a is set when
its alarm enable is set and its residual power is above the threshold. A
cause stays set until a one is written to it. The ``alarm`` output is a pclk
register holding the OR of the causes.

Clock gating and test
---------------------

Every clock gate is a ``tlc_clock_gate``. Its test enable is ``test_mode``
up to release 1.3.1 and ``scan_en`` from release 1.4 (see Release 1.4). Each MAC lane has a gate that is open while a valid read
enters the lane or any stage of the lane holds a valid beat, so a pause never
strands a product in the pipeline.
Each LMS lane's only registers are its update terms, ``g >>> mu`` formed
for every sign pattern of csgn and shifted after it is formed, so its gate
opens in the cycle that loads them (cycle 2 of a beat that adapts) and they
hold through the four update cycles. In each register-file bank, the taps of each antenna have a
gate that opens for a tap write, and the freeze bit of the antenna suppresses
that write alone. The window entries of each antenna have their own gate,
opened by a window advance, which freeze bits never stop.

Release 1.2 also gates the held registers and the pipeline stages listed
below, one gate per row and, where the row says so, one per antenna or per
stage. Each of these gates also opens while its reset is high, so that a
synchronous reset reaches the flip-flops behind it: the core reset, or for
the two handshake ends the reset of that end, which includes the core reset.
Only registers on clk_core are gated. Nothing on pclk is, so the sending end
of ``u_cdc_config`` and the receiving end of ``u_cdc_status`` run on the free
pclk. The valid bits of every pipeline stay on the free clock, so no gate
changes a latency: ``out_valid`` of the basis generator still follows
``in_valid`` by exactly nine cycles.

.. list-table:: Gated groups of release 1.2
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - The gate opens when
   * - TX intake
     - ``newest``, ``second``, ``write_data``, ``transmit_count_last``,
       ``written_count``
     - one per antenna
     - a transmit beat of the antenna is accepted
   * - TX intake
     - read stages ``fetch_*``, ``locate_*``, ``pick_*`` and ``basis_*``,
       without their valid bits
     - one per stage
     - the request entering the stage is valid: ``read_request``,
       ``fetch_valid``, ``locate_valid`` and ``pick_valid`` in that order
   * - Basis generator
     - stage k, for k = 0 to 8: its data registers and its copy of the
       antenna, the freeze bit and (stages 0 to 7) the step size
     - one per stage
     - the beat entering the stage is valid: ``in_valid`` for stage 0,
       ``stage_valid[k-1]`` for stage k
   * - Basis generator
     - coefficient c (``coefficient_i``, ``coefficient_q``)
     - one per antenna
     - c of the antenna is written: a sample of the antenna leaves the
       pipeline (``out_valid``) with its freeze bit clear
   * - RX path
     - ``residual_power``
     - one per antenna
     - the antenna's residual power is updated (``power_valid`` with the
       antenna)
   * - RX path
     - ``estimate_held``
     - one per antenna
     - the sequencer delivers an estimate of the antenna
       (``estimate_valid`` with the antenna)
   * - Crossings
     - ``u_cdc_status.held_word`` (sending end, clk_core)
     - one
     - the held word loads (``send_taken``)
   * - Crossings
     - ``u_cdc_config.receive_word`` (receiving end, clk_core)
     - one
     - the copy loads (``receive_new``)
   * - Sequencer
     - ``shadow``, ``ready_flag``
     - one
     - a set arrives (``config_valid``)
   * - Sequencer
     - ``receive_count``, ``pair_count``, ``applied_set``,
       ``applied_settings``, ``applied_count``, ``anchored``,
       ``after_drop``, ``last_first``
     - one per antenna
     - a receive beat of the antenna is accepted or dropped
   * - Register file
     - ``staged_u3``, ``staged_u5``
     - one per antenna
     - the generator stages a sample of the antenna (``stage_valid`` with
       the antenna)

The registers of the TX read stages and the basis stages load
at every edge of their gated clock. Read one only while its valid bit is
set: between beats it holds the last beat, after power-up it may be unknown
until the first beat has passed, and while its gate's test enable is high it
loads in every cycle. The other groups keep their load condition behind the
gate, so an open gate alone never loads them, in test mode either.

Each history SRAM is clocked through its own gate in ``tlc_sram_256x64``,
enabled by the macro's ``ce_in``. The gate opens only for the cycle in which
the macro samples ``ce_in``, a write or a generator read, and while its test
enable is high.
Unlike the gates above, its enable has no reset term, because no flip-flop
sits behind it. The macro therefore sees the same accesses, and its read word
holds until the next access.

The design is full scan with eight chains, seven on clk_core and one on pclk.
ASAP7's scan flip-flop has no asynchronous reset and gives QN, so chains
invert between stages. Only the reset synchronizers' own flip-flops are left
out of the chains. Scan outputs are gated by ``test_mode``.

Up to release 1.3.1 every gate is open while ``test_mode`` is high, so test
mode writes the taps in every slot and a capture cycle never exercises a
gate's enable. From release 1.4 every gate, the SRAM gates too, is open while
``scan_en`` is high, so every gated flip-flop still shifts. With
``test_mode`` high and ``scan_en`` low each gate follows its enable, so a
capture cycle loads only the groups whose gates are enabled and a frozen
antenna's taps hold. The reset bypass and the scan-out gating stay on
``test_mode``.

Floorplan
---------

The die is a 4:3 rectangle sized for 52% starting utilization, where the
starting utilization is the area of the synthesized cells at their scan
flip-flops' size, the tap cells and the four macros, divided by the core area.

.. list-table:: Floorplan sizes (frozen RTL, FIR_LENGTH 6)
   :header-rows: 1

   * - Item
     - Value
   * - standard cells with scan flip-flops
     - 7,428 um2 (6,772 synthesized plus 656 for the scan flip-flops)
   * - tap cells
     - 92 um2 (3,151 cells, every 25 um along each row)
   * - macros
     - 2,809 um2 (4 x 16.72 x 42 um)
   * - core
     - 163.08 x 122.31 um = 19,946 um2
   * - die
     - 167.40 x 125.55 um = 21,017 um2, with a margin of 2.16 um and
       1.62 um
   * - starting utilization
     - 51.78%

The core grows in steps of whole rows and sites that keep the ratio exactly
4:3, so the utilization lands within half a point of 52%.

.. code-block:: text

   north   [ TX pins                                                    ]
           [SRAM0 MY][ch][SRAM1 R0]          [SRAM2 MY][ch][SRAM3 R0]
           [   TX intake, basis generator                              ]
   west    [RX ][ register file banks and lanes, sequencer             ]  east
   pins    [path][                                                     ]  test pins
   south   [ clk_core, rst_core_n ][ APB register bank, crossings, APB pins ]

The SRAMs sit flush with the north core edge in two facing pairs centred at a
quarter and three quarters of the core width. Their lower left corners are at
x = 21.21, 47.93, 102.75 and 129.47 um and y = 81.888 um in the die, with the
macros 10 um apart in each pair and their 1 um halos inside that gap. The left macro of each pair is
mirrored (MY) and the right one is not (R0), so the 139 pins of each macro,
which lie on M4 along its 42 um edge, face the pair's channel. Each channel is
10 um wide: it holds 278 pins over 42 um and about 300 interface flip-flops
with their hold buffers and the two SRAM pin clock buffers, and a fence
keeps every other cell out of it. The SRAM clock gates and the tree's own
buffers stand outside the fences. Each
macro has a 1 um halo. Read and write data cross the macros on M5 to M7, which
the macros do not block.

The RX path lies along the west edge so that its port registers are within a
few microns of their pins. The register-file banks and their lanes are placed
by the placer around the center, with the sequencer between them and the RX
path.

Pins are on M5 on the north and south edges and on M4 on the west and east
edges, each group spread along its share of the edge in bit order.

Placement of the register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing-driven placement alone puts the banks and lanes, with no region or
guide. ``make placement-picture`` draws the placed units of the routed layout
in colour (``doc/placement.png``, generated), and ``make placement-table``
gives each bank's and lane's placed box and the distance from each bank to
every lane. The tables below are its output on the layout of release 1.3
that runs ``r1000`` and ``r1100`` signed off. A bank counts the cells of its registers and clock gates
and the read and write logic traced to them through the nets.

.. image:: placement.png
   :width: 100%
   :alt: Placed register-file banks, lanes and other units

.. list-table:: Placed banks and lanes (um)
   :header-rows: 1

   * - Unit
     - Cells
     - Box, 5th to 95th percentile (x0 y0 x1 y1)
     - Full box (x0 y0 x1 y1)
     - Centroid (x y)
   * - Bank 0
     - 3629
     - 75.4 23.2 108.0 55.4
     - 57.2 18.9 111.0 65.3
     - 91.4 38.2
   * - MAC lane 0
     - 3097
     - 26.2 3.2 106.4 42.4
     - 18.4 1.6 111.5 54.0
     - 84.7 17.7
   * - LMS lane 0
     - 145
     - 46.4 30.2 73.5 39.9
     - 44.0 28.1 75.4 42.4
     - 60.3 35.3
   * - Bank 1
     - 3408
     - 37.5 4.0 71.3 32.1
     - 34.0 1.6 86.2 39.7
     - 54.4 17.9
   * - MAC lane 1
     - 3113
     - 9.9 4.0 61.2 34.6
     - 7.5 1.6 70.0 39.4
     - 24.2 18.1
   * - LMS lane 1
     - 145
     - 46.2 28.6 55.0 39.9
     - 44.3 27.3 56.5 42.9
     - 51.9 33.8
   * - Bank 2
     - 3534
     - 31.1 45.1 68.4 77.2
     - 27.5 21.9 72.0 80.5
     - 50.2 62.6
   * - MAC lane 2
     - 3144
     - 7.6 52.9 60.8 85.0
     - 5.3 44.0 69.0 89.4
     - 21.3 68.8
   * - LMS lane 2
     - 145
     - 44.3 43.0 54.0 54.8
     - 43.8 39.4 56.4 55.9
     - 50.3 50.6

.. list-table:: Distance from each bank to each lane, centroid to centroid, with the gap between the boxes in parentheses (um)
   :header-rows: 1

   * - Bank
     - MAC lane 0
     - MAC lane 1
     - MAC lane 2
     - LMS lane 0
     - LMS lane 1
     - LMS lane 2
     - Placement
   * - Bank 0
     - **21.6 (0.0)**
     - 70.1 (14.3)
     - 76.5 (14.6)
     - **31.2 (1.9)**
     - 39.8 (20.5)
     - 42.9 (21.4)
     - beside its lanes
   * - Bank 1
     - 30.3 (0.0)
     - **30.2 (0.0)**
     - 60.7 (20.8)
     - 18.4 (0.0)
     - **16.1 (0.0)**
     - 32.9 (10.9)
     - beside its lanes
   * - Bank 2
     - 56.6 (2.7)
     - 51.5 (10.5)
     - **29.7 (0.0)**
     - 29.1 (5.2)
     - 28.8 (5.2)
     - **12.0 (0.0)**
     - beside its lanes

Every bank's box touches that of its own MAC lane, and each bank lies
nearer its own lanes than any other by centroid. Each LMS lane lies within
2 um of its bank's box. In release 1.0 MAC lane 2 was split and its
centroid lay nearer bank 0 (closure record, run 011). The placer put the
units of releases 1.2 and 1.3 apart without a region or guide; bank 1 lies
nearer its own MAC lane than MAC lane 0 by only 0.1 um. The MAC read ports are
registered in the lanes and keep over 300 ps at SS, so a MAC lane's distance
from its bank does not limit timing. The ports that limit it are the LMS
write-back loop's.

Spare cells
~~~~~~~~~~~

The layout carries groups of spare gates, so that a later fix can be made in
the metal layers alone. Each group is one row of 13 LVT cells, 3.942 um long
and 1.064 um2 in area. Outputs are left open.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - INVx2
     - 2
     - tied low
   * - BUFx2
     - 2
     - tied low
   * - NAND2x1
     - 2
     - tied high
   * - NOR2x1
     - 2
     - tied low
   * - AOI21x1
     - 1
     - tied low
   * - OAI21x1
     - 1
     - tied low
   * - AO22x1
     - 1
     - tied low
   * - TIEHIx1, TIELOx1
     - 1 each
     - drive the tied inputs of the group

The kit has no MUX2 cell, so you build a multiplexer from the AO22 with one
of the group's inverters on the select. Because every group has both tie
cells, a fix that uses only some inputs of a gate can hold the others at
either level from the same group.

The core is divided into 11 by 8 tiles of about 15 um. A tile whose placed
logic, not counting the channel fences, covers at least a quarter of its
area gets one group, centred on that logic. The tiles beside the SRAMs hold
little logic and get few groups, and no group stands in a channel or a halo.
The detailed placement stage adds the groups once the design is legal,
legalizes again, then fixes them and marks them and their tie nets
dont_touch. The clock tree builder and timing repair therefore place around
them and leave them alone. Instances are named ``spare_NN_CELL_N`` and tie
nets ``spare_NN_high`` and ``spare_NN_low``, so you can count or exclude them
by name.

.. list-table:: Spare cells on the placed layout of release 1.2 (run ``fresh12``)
   :header-rows: 1

   * - Item
     - Value
   * - groups
     - 56 of the 88 tiles
   * - cells
     - 728 (56 x 13)
   * - area
     - 59.6 um2 (56 x 1.064 um2), 0.80% of the 7,456 um2 of the function's
       cells at placement
   * - leakage at TT
     - 0.62 uW (6.2e-4 mW), the sum over the spare instances of the
       sign-off power report at TT, with the inputs at their tied levels

The number of groups follows the placed logic, so it moves with the netlist
(58 groups on the netlist of the release 1.1 RTL). The placement stage stops
if the spares take more than 1% of the function's cell area. The spares are
counted apart from the function's cells, and the SLVT share leaves them out.
The flow's stage reports still include them in their cell count and area.

In the routed layout the tie nets run on M2 and M3, with a few short pieces
on M4, and reach the M1 pins of the cells through V1. To use a spare, you
take its inputs off the tie net and route the new nets to its input and
output pins, so only wires and vias change and every cell stays where it is.

Budgets
-------

One layout serves both speed grades, so it is closed against the tighter
column. The port delays are the specification's shares of the clk_core
period (45% for TX in, 65% for RX in and cleaned RX out), so they scale with
it; the APB budgets, scan shift, uncertainties and derates do not.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz (1000 ps)
     - 1.1 GHz grade (909 ps)
   * - RX in, cleaned RX out, pin to register or register to pin
     - 1000 - 650 - 30 = 320 ps
     - 909 - 590.85 - 30 = 288.15 ps
   * - TX in, pin to register
     - 1000 - 450 - 30 = 520 ps
     - 909 - 409.05 - 30 = 469.95 ps
   * - APB and alarm
     - 10,000 - 4,000 - 30 = 5,970 ps
     - the same
   * - crossings
     - one clk_core period between the clocks, no hold check
     - one clk_core period, 909 ps
   * - ``scan_en`` in test mode (release 1.4)
     - 0 to 5,000 ps after the mean clock arrival, from each domain's own
       clock at 100 MHz, at every gate and scan flip-flop
     - the same
   * - registers on port paths
     - within 30 ps of the mean clock arrival, the tighter of the sign-off
       rule's two figures for ASAP7 (5% of the period or 30 ps)
     - the same 30 ps (5% of 909 ps is 45 ps)
   * - clock-pin slew at the typical corner
     - 60 ps
     - the same
   * - hold margin after routing
     - 15 ps at FF on extracted wires, given by the ECO stage, above the
       8 ps hold uncertainty, up to release 1.4; from release 1.5, 2 ps
       on OpenROAD's extraction, 3 ps after the tree and global route, and
       5 ps on every port's minimum delays in the layout (Release 1.5)
     - the same
   * - hold into the SRAMs
     - the macro's own 50 ps hold time, at every corner, with no margin
       added beyond the flow's register margins; the macro has a typical
       view only, so its figures are estimates
     - the same
   * - SLVT cells
     - at most 25% of cells
     - the same
   * - latency
     - 2 cycles of the 4 allowed
     - 2 cycles, 1.82 ns
   * - adaptation loop
     - 14 cycles of the 16 allowed
     - the same cycles
   * - throughput
     - one RX beat every 4 cycles, 250 Msps
     - one RX beat every 4 cycles, 275 Msps
   * - static IR drop
     - 3% of the supply on each rail, with 1.5 mW for each SRAM
     - the same, on the workload at 909 ps
   * - power on the workload at TT
     - at most 28.0 mW
     - at most 28.0 mW at 909 ps

The register file is built with ``FIR_LENGTH`` 6 only, and only that length
is laid out and timed at either grade. Another length needs its own
synthesis, layout and sign-off at 909 ps, and a length of 8 gives the lane
sum four operands, whose low-half carry still fits the two carry bits.

Clocking and power
------------------

Both clocks enter on the south edge. Each gets its own tree, with wire delays
estimated on M5, where the trunks run. The tree builder bounds the skew at
25 ps, which keeps the port registers inside the 30 ps window around the
mean arrival. The clock gates of the lanes, the register file and the held
registers are sinks of the register tree, and each has a tree of its own
below it.

Each SRAM is clocked through its own gate (see Clock gating and test). The
gate hangs on the register tree of clk_core rather than on a separate macro
tree, so that the interface flip-flops in the channels and the macro see
nearly the same edge. The clock-tree stage takes the gate off the clock net
before the tree is built, then connects it to the input net of the buffer
two stages above the leaf buffer nearest the macro's clock pin, so that the
gate and the buffer behind it stand in for tree stages. The gate cannot
drive the macro pin's 25 fF within the 60 ps clock-pin slew at TT (about
187 ps from ICGx1), so a clock buffer sits between the gate and the pin,
inside the channel's fence. The gate stands beside the tree buffer whose
input net it shares, outside the fence. In release 1.2 it stood at the pin
and hung 45 to 95 um of wire on that tree net after the tree was balanced,
which made every register below the net late. Once the tree is built, the
stage tries ICGx2 to ICGx5 for the gate and BUFx4, BUFx6f and BUFx8 for the
pin buffer, and keeps the pair whose pin arrival lies nearest the mean
arrival of the channel flip-flops at both corners, since one tree stage is
worth about 40 ps at SS.

The other clock gates are moved to the centre of the registers that they
clock before the tree is built, where they stand more than 5 um from it;
the placer had left them near their enable logic, up to 88 um away. After
the SRAM gates are sized, a leaf buffer whose registers arrive more than
5 ps from their clock's mean at SS or FF takes the tree buffer size that
brings them nearest it, within a 40 ps slew aim at SS, in one pass; the
larger of its offsets at the two corners decides. Both bring the gated
branches toward the free tree, and the leaf step also slows free leaves that
arrive early. Moved gates are legalized with the rest of the design, which
keeps them out of the fences, halos and macros.

.. list-table:: Budget of the SRAM clock pins
   :header-rows: 1

   * - Item
     - Budget
   * - macro pin against the mean arrival of its channel flip-flops
     - within 10 ps at SS and FF between the pin and the mean of its
       channel flip-flops, nominal and without derates (sign-off times each
       path with them); a later macro loses hold on its 74
       inputs and setup on its read data, an earlier one loses setup on its
       inputs, which have the whole cycle, and hold on its read data, which
       its clock-to-output delay covers
   * - clock-pin slew at TT
     - 60 ps, from the pin buffer
   * - clock latency of the block
     - within 10 ps of release 1.2's at SS and FF (233.5 and 147.1 ps in
       its sign-off run), which the top already takes, so that the top's
       balance holds; release 1.2 itself was held to release 1.1's (230.3
       and 137.3 ps)

The gates serve the power goal of release 1.2, at most 28.0 mW on the
workload at TT as sign-off reports it, against 38.69 mW for release 1.1, and
release 1.3 keeps that goal at each grade's period. Of release 1.1's
38.69 mW, the SRAM clock pins took 10.77 mW, the flip-flops whose clock ran
in every cycle about 5 mW, and 6.00 mW is the fixed allowance of 1.5 mW per
SRAM, which does not scale with the clock. The run record of the power budget gives each group's expected saving.

Every layout stage's report gives each macro pin's rising arrival beside the
mean of its channel flip-flops at both corners (lines ``sram_clock`` in
``build/flow/reports/*.txt``).

The grid has M1 rails with M2 followpins, straps on M5 (0.12 um every
1.35 um) and a mesh on M8 and M9 (1.6 um every 10.8 um), which carry only
power. There are no M6 straps, so M6 stays free for the signals that cross
the SRAMs. Each via stack from an M5 strap to an M8 strap has eight rows of
cuts, which keeps its M6 pad within the 640 nm width limit and encloses its
V7 cuts in M7. The SRAMs' M4 supply pins are reached by a macro grid. Signals
use M2 to M7.

RTL freeze
----------

The RTL of release 1.0 was frozen at commit ``ddafc55``. The outline was
derived from the synthesized netlist of that RTL: a 4:3 die of 167.40 x
125.55 um (21,017 um2) around a core of 163.08 x 122.31 um, which gives
51.78% starting utilization. The outline is frozen since then. The floorplan
stage still sizes a core for the netlist and reports it, but lays out the
frozen core of 151 units of 1.08 x 0.81 um whenever the two differ, so every
release has the same die and pins. A later change to the RTL needs a reason
from a report, a review or a failing test.

The RTL of release 1.3 is frozen at commit ``5fe6fad``, which adds the
two-cycle sum over the lanes (see Slot schedule) to release 1.2's RTL. With
it, synthesis at 909 ps and the placement stage gave +7.5 ps of setup at SS
with ideal clocks and the clock-tree stage +26.9 ps on placement estimates,
well within 5% of the period. The other stages that the budget of run 016
allowed (one in the basis products, a third multiplier stage in the MAC
lanes) were not needed and were not added.

Releases
--------

Release 1.0 is the design of the frozen RTL. Release 1.1 changed one rule,
so that ``HISTORY_MISS`` reports only real misses: a start-up read (see
History) no longer sets it. It was a functional ECO on the routed layout of
release 1.0, with the RTL, model and vector changes as a patch applied to a
copy and a sign-off configuration of its own. Both are rebuilt from their
release commits (see the README), not from this one.

Release 1.2 has release 1.1's function, with the patch folded into the RTL,
the reference model and the vector generator, and is a new layout of it in
the same outline and with the same pins. It recovers power with the clock
gates of Clock gating and test, and carries spare cells for metal-only
changes (see Floorplan). It is rebuilt from its release commit.

Release 1.3 has release 1.2's function and pins in a new layout of the same
outline, closed at a clk_core period of 909 ps, and is signed off twice: at
the specification's 1.0 GHz and at the 1.1 GHz speed grade, whose port
delays, power goal and throughput of 275 Msps are the grade's limits. The sum
over the lanes takes a second cycle, the estimate is in place one cycle later
(Slot schedule), and the port-to-port latency stays at 2 cycles. ``make gds``
builds it.

Release 1.3.1 is release 1.3's layout and views byte for byte, with the bench
run at each grade's own clk_core period on vectors written for it.

Release 1.4 is a metal-only ECO of release 1.3.1's finished layout. The
``ID`` register reads version 2, and every clock gate takes ``scan_en`` as
its test enable (Clock gating and test). Like the earlier releases, it is
rebuilt from its release commit.

Release 1.5 is a new layout of release 1.4's function (see Release 1.5).

After release 1.5 the bank clears its copies of the ready bit and the
anchored state with the core reset (see Resets), and the layout constraints
lower the minimum output delays by the port hold allowance. ``make gds``
builds a new layout of that RTL in release 1.5's outline and with its pins
(see Core reset status layout).

Release 1.4: metal-only ECO
---------------------------

The change is made in the wires alone. Every cell keeps its master, place and
orientation, the fill stays, and no layer from M5 up changes, so the clock
trunks on M5 to M7 and the power grid are those of release 1.3.1. The RTL
takes the same two changes, the reference model the new version, and the
generator writes the vectors again. Only the ``ID`` reads of the ``apb_map``
and ``bank_reset`` runs change, at both periods.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Pins moved
     - From
     - To
   * - ``ID`` version 2
     - the loads of version bits 0 and 1 (``u_apb_regs._1730_/A`` and
       ``u_apb_regs._2242_/C2``)
     - the output of their own tie cell
     - the output of the other bit's tie cell: bit 0 on ``u_bit_1``
       (TIELO), bit 1 on ``u_bit_0`` (TIEHI)
   * - 28 clock gates
     - their SE pins
     - the ``test_mode`` nets ``net3316``, ``net3462`` and ``net221``
     - the nearest wire of the ``scan_en`` tree
   * - 46 clock gates behind ``rebuffer222``
     - the input of ``rebuffer222``, whose buffers ``rebuffer219`` and
       ``rebuffer220`` drive only SE pins
     - ``net221``
     - the nearest wire of the ``scan_en`` tree

So 31 pins move and all 74 gates, the four SRAM gates among them, take
``scan_en``. The three buffers keep their places and now belong to the
``scan_en`` tree. The reset bypass and the scan-out gates stay on the
``test_mode`` nets.

Method
~~~~~~

The ECO script of the release commit finds the moves by query: it follows the
``test_mode`` tree from its port through the buffers, takes a buffer whose
whole load is gate enables as one pin, and picks for each moved pin the
nearest wire of the ``scan_en`` tree on M2 to M4 with a free span of at least
0.1 um, at least 0.1 um from any other shape of that net, so that a new via
keeps the cut spacing from the old ones. On each net that loses pins it cuts
the wire that served only those pins, below M5. Where a kept landing of a via
would fall under the layer's minimum area, the wire beside it is kept, or
only its metal on that layer where the rest reached a departed pin.

The router then runs on a scratch copy of the layout in which every other
wire, the held rest of each receiving net included, is special wiring that it
keeps and routes around. Each moved pin is a net of its own with a target on
its chosen wire, and the router connects the two on M2 to M4. The new wires
are spliced into the receiving nets, and the last step writes the edited
nets into release 1.3.1's own database, so that every other object keeps its
order and attributes. It adds no fill, because the start was filled.

.. list-table:: Edited nets
   :header-rows: 1

   * - Nets
     - Count
     - Wire
   * - ``test_mode`` nets that lose gate enables
     - 3
     - 156 routing statements cut, one patch added on ``net3462``
   * - ``scan_en`` nets that gain them
     - 17
     - new wires from each moved pin, 0.0 to 2.7 um from its target
   * - version nets
     - 2
     - the 6 old statements cut, each net routed between its tie cell and
       its new load
   * - every other net
     - 60,169
     - unchanged

The router reports 52 um of new wire in all, and 2, 25 and 23 um on M2, M3
and M4 (each rounded to the micron), with 159 vias. Every moved pin found room on M4 or below, so no held layer was
given up.

Masks
~~~~~

The GDS files of both releases were compared shape by shape. A metal
revision re-cuts the seven masks from M1 to M4 below; every base layer, V4
and every layer from M5 up is unchanged. M1 and V1 change only at
8 of the 26 pins where the router placed a new cut, because it reached them
at another access point than the old wire did.

.. list-table:: Shapes that differ between release 1.3.1 and release 1.4
   :header-rows: 1

   * - Mask
     - Added
     - Removed
   * - M1
     - 8
     - 8
   * - V1
     - 8
     - 8
   * - M2
     - 82
     - 55
   * - V2
     - 38
     - 21
   * - M3
     - 206
     - 79
   * - V3
     - 85
     - 23
   * - M4
     - 149
     - 35

Timing of the test enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's shift mode (``constraints/tuba_tlc_shift_capture.sdc``) leaves
``scan_en`` free with 0 to 5 ns of input delay from each clock, so the SE pin
of every gate and scan flip-flop is timed at the shift clock, and so are the
capture paths. The tester changes ``scan_en`` only when both clocks allow,
so a launch on one clock is bounded at the other clock's SE pins by the shift
period of 10 ns, with no hold check there, rather than by the one-period
bound of the crossings. The functional mode still holds ``scan_en`` low, so
its timing is release 1.3.1's.

Spare cells
~~~~~~~~~~~

Release 1.4 needs no buffer and uses no spare. The version bits take the two
tie cells that already drive them, and the gates' enables reuse the buffers
of the ``test_mode`` tree that drove only gates. All 780 spare cells in 60
groups are left.

Release 1.5
-----------

Release 1.5 is a new layout of release 1.4's function in the same outline,
pins, macros and macro placement, floorplan, power grid and clock plan. Its
purpose is the cell area that release 1.4 spent on hold buffers: 5,925 of
its 56,908 placed cells, 472.6 um2 of 8,273.9 um2, 5,067 of them on scan
inputs.

Function and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is release 1.3.1's with release 1.4's change folded in: the ``ID``
register reads 0x544C_02LL (version 2), and every clock gate, the SRAM gates
among them, takes ``scan_en`` as its test enable. The reference model, the
vector generator and the test-mode testbench are release 1.4's. The function
and registers do not change, so ``ID`` keeps version 2. **The RTL freezes at
commit** ``3036b07`` (the fold). A later RTL change needs a reason from a
report, a review or a failing test.

The version bits keep their own tie cells, and the spare cells stay by the
same rule as before (one group of 13 cells in each 15 um tile whose logic
covers at least a quarter of it): 780 cells in 60 groups, 63.9 um2, 0.84% of
the function's area. A later release can again change the version, or mend a
fault, in metal alone.

Causes
~~~~~~

An SDFH flip-flop's clock to QN at FF is at least 26.8 ps (falling; 25.5 ps
after the 5% early derate) and its SI hold constraint at most about 12 ps, so
a link between flip-flops on one clock-tree leaf keeps about +5.5 ps of hold
slack after the 8 ps uncertainty with no buffer. Release 1.4's flow lost
that slack in four ways:

#. it repaired hold to 10 ps after the tree and global route and to 15 ps on
   the routed layout, on top of the uncertainty;
#. it stitched the chains by location before the tree existed, so links
   crossed leaves and gates (up to 23.4 ps of skew);
#. its parasitics of the routed layout came from the router's own
   extraction, which gave up to a fifth more wire capacitance than the
   kit's extraction rules and hold slack up to 10.7 ps better than
   sign-off's (run record 020), which the fixed margins had been covering;
#. its pattern for weak cells barred the kit's hold buffers.

Scan order
~~~~~~~~~~

The chains are stitched at placement, group by group. A group is the set of
flip-flops that one clock gate drives, taken from each gate's loads, or the
ungated flip-flops of a clock. From the scan pin, each next group is the
one whose centre lies nearest the last flip-flop, and it is stitched whole in
nearest-neighbour order from there. Each clock's order is then cut into
chains of equal length, so a chain leaves a group only at the group's end or
at its own end. After the clock tree
is built, the order within each run of one group in a chain follows the
tree's leaves: the leaves are visited in nearest-neighbour order and the
flip-flops of each leaf in turn, so each chain keeps its groups, its length
and its ports. Link buffers that the reorder leaves without a load are
removed. The eight chains keep their ports and clocks (seven on clk_core of
1,191 flip-flops and one on pclk of 735), balanced to within one flip-flop.
The floorplan check tests group contiguity and balance on the placed and on
the final layout (``make check-floorplan``; ``make
check-floorplan-chains-fails`` shows it failing on a split group and an
unbalanced chain).

On the layout of this release the reorder cut the links that cross leaves
from 1,213 to 453 and lengthened the chains' flip-flop to flip-flop wire
from 18,727 to 20,701 um (``reports/scan_reorder.txt``), against 21,452 um
with release 1.4's order on the same RTL.

``scan_en`` in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The layout constraints give ``scan_en`` minimum input delays from both
clocks at their mean arrivals, so its hold is timed as in the sign-off's
shift mode, with the same cross-domain hold exceptions (the tester holds ``scan_en`` for a whole shift cycle, so a
launch on one clock has no hold check at the other clock's SE pins). Every
repair stage therefore sees the SE pins of the clock gates and flip-flops.
Its setup, against the 100 MHz shift clock, is not repaired in the flow;
it is signed off in the shift mode (+832.5 ps at SS in run ``r7``). The
sign-off's shift mode and the hand-off shift constraints take the same
file, ``constraints/tuba_tlc_shift_capture.sdc``.

Extraction and hold margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD extracts the routed layouts (before the ECO and after it) with the
kit's extraction rules and the cut resistances of the kit's wire settings,
as sign-off extracts. The margins are then derived from the largest
difference between the flow's hold slack and sign-off's at FF, endpoint by
endpoint, on endpoints under 40 ps at sign-off (``make hold-difference``):

.. list-table:: Flow minus sign-off hold slack at FF, largest by endpoint kind (ps)
   :header-rows: 1

   * - Layout and parasitics
     - D
     - SI
     - SRAM input
     - Port paths
   * - ``base`` (release 1.4's flow, folded RTL), router's extraction
     - +3.83
     - +7.25
     - +10.71
     - +1.33
   * - ``r1`` (release 1.5's flow, first layout), router's extraction
     - +3.41
     - +8.08
     - +8.75
     - +4.71
   * - ``r1``, OpenROAD's extraction
     - +0.07
     - +0.09
     - +0.84
     - +1.09
   * - ``r7`` (release 1.5's layout), OpenROAD's extraction
     - +0.09
     - +0.08
     - +0.81
     - +1.65 (-3.35 with the 5 ps allowance)

.. list-table:: Hold margins of the flow
   :header-rows: 1

   * - Margin
     - Value
     - Derivation
   * - ECO on the routed layout (``eco_hold_margin``)
     - 2 ps
     - the largest difference at a register or SRAM input with OpenROAD's
       extraction (0.84 ps, at an SRAM input; 0.09 ps at flip-flops), and an
       allowance of 1 ps, not measured, for the nets that the ECO routes
       again
   * - repair after the tree and global route (``hold_margin``)
     - 3 ps
     - the ECO's 2 ps and an allowance of 1 ps, not measured, for
       estimated against routed wires; setup repair after it may take some
       back, which the ECO restores
   * - port paths (``port_hold_allowance`` in the layout constraints)
     - 5 ps on every port's minimum input and output delay
     - the largest port difference seen on any recorded layout, 5 ps on
       ``tx_tdata[60]`` in run 005 with the router's extraction (4.7 ps on
       ``r1``; 1.1 to 1.7 ps with OpenROAD's); a port path's difference
       also depends on the reference register that each timer picks for
       the clock arrival, so it is carried in the layout's port delays as
       a bound over layouts rather than in the register margin. The
       hand-off constraints keep minimum delays of 0 from the mean arrival.

``make hold-difference`` fails when an endpoint's difference exceeds its
margin, and the ECO stage is then run again with the margin raised. On
release 1.5's layout no endpoint exceeded it: 11,324 endpoints compared
against sign-off run ``r7`` at 909 ps.

Hold cells
~~~~~~~~~~

Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which every
other step still bars. At FF they give 297 to 396 ps of delay per um2 against
200 for BUFx2, with output slews under 20 ps (``make hold-cell-table``), so
they are kept. The routed layout has 637 hold buffers: 616 HB cells, 17
BUFx2 and 4 BUFx4 (``make hold-buffer-table``).

Sizing and the clock root
~~~~~~~~~~~~~~~~~~~~~~~~~

On global routes, a logic cell with more than 60 ps of setup slack at SS and
909 ps takes the smallest size that keeps the slack through it above 40 ps
and its output slew under 120 ps. This resized 1,042 cells and recovered
30.1 um2 (run record 020). Without the slew bound it left 189 slew misses.

Without it, the new flow's clk_core mean arrival at sign-off was 219.0 ps
at SS and 137.7 ps at FF (runs ``r6``), 14.5 and 9.4 ps earlier than
release 1.2's 233.5 and 147.1 ps, against the bound of 10 ps. One BUFx12f
after the root buffer, placed at it, adds one stage: sign-off gives 239.0
and 149.2 ps (runs ``r7``), 5.5 and 2.1 ps from release 1.2's.

Results
~~~~~~~

Sign-off runs ``r7`` judged the layout under both configurations
(SIGNOFF PASS, 29 checks, figures recorded) and the release runs
``rel15`` and ``rel15g`` with the release bars (SIGNOFF PASS, 30 checks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5 at 1.0 GHz
     - Release 1.5 at 909 ps
   * - cell area (goal at most 8,050 um2)
     - 8,273.9 um2
     - 7,823.4 um2
     - the same
   * - hold buffers, all / on scan inputs
     - 5,925 / 5,067
     - 637 / 78
     - the same
   * - power on the workload at TT
     - 23.13 / 24.735 mW
     - 22.99 mW
     - 24.58 mW
   * - setup at SS, hold at FF, shift hold
     - +111.5 / +40.0, +13.8, +12.6 ps
     - +97.7, +5.8, +5.8 ps
     - +36.1, +5.8, +5.8 ps
   * - clk_core mean arrival SS / FF
     - 239.5 / 148.0 ps
     - 239.0 / 149.2 ps
     - the same

Core reset status layout
------------------------

The RTL changes in one place after release 1.5, for a failing case: a top
that restarted its streams at the first ``STATE.READY`` read after a core
reset lost every beat up to the core's first copy of its settings, because
the bank still showed the ready bit and anchors from before the reset. The
bank now clears both with the core reset synchronized to pclk (see Resets).
``ID`` keeps version 2. The layout constraints lower the minimum output
delays by the 5 ps port hold allowance, as they lower the input delays.
Release 1.5's layout had raised them, which let hold repair stop 5 ps short
of sign-off's target at every output.

The new netlist gave the tree builder's default a clk_core tree of 8 levels
where release 1.5's had 7, 2.94 mW of clock power against 2.67 mW, and with
the root stage a mean arrival 23.4 ps later than release 1.2's at SS (run
record 021). Three changes of the clock-tree stage follow from it:

- The tree builder aims its leaves at 40 ps of slew at the registers, the
  bound of the leaf sizing step, rather than the libraries' 32.6 ps, so a
  leaf drives more registers. The tree has 7 levels again, with 376 leaf
  and 40 trunk buffers in place of 453 and 68.
- The root stage is inserted and kept only where it brings the mean
  arrival at the slow corner, as the tree stage estimates it, nearer
  245.5 ps. That target is release 1.2's 233.5 ps at sign-off plus the
  12 ps by which the estimate reads later than sign-off on the routed
  layout (10.5 ps on release 1.5's layout, 13.4 ps on the first new one).
  Without the stage the estimate is 233.0 ps on the new netlist, and
  252.9 ps with it.
- The SRAM gates and pin buffers are sized again after the leaf step,
  because the leaf step moves the channel flip-flops. On the first new
  layout one macro, sized at +6.5 / -6.4 ps, ended at -7.4 / -11.4 ps after
  repair and routing. On the final one the second sizing kept every size,
  and repair and routing after the tree stage moved the pins against their
  flip-flops by up to 7.0 ps (``u_history_0`` at SS), which leaves 0.9 ps of
  the budget at SS.

The nets between the ports and their buffers are also kept as they are
after the ports are buffered, because setup repair had once hung logic on
an input port net, which sign-off's port check refuses.

.. list-table:: Results, sign-off runs ``r21`` at both grades
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Now at 1.0 GHz
     - Now at 909 ps
   * - cell area (goal at most 8,050 um2)
     - 7,823.4 um2
     - 7,817.4 um2
     - the same
   * - hold buffers, all / on scan inputs
     - 637 / 78
     - 728 / 77
     - the same
   * - power on the workload at TT
     - 22.99 / 24.58 mW
     - 22.85 mW
     - 24.425 mW
   * - setup at SS, hold at FF, shift hold
     - +97.7 / +36.1, +5.8, +5.8 ps
     - +86.1, +5.4, +5.4 ps
     - +34.4, +5.4, +5.4 ps
   * - clk_core mean arrival SS / FF
     - 239.0 / 149.2 ps
     - 238.7 / 149.0 ps
     - the same
   * - macro clock pins against their channel flip-flops (flow)
     - -0.0 to -7.7 ps at SS, -4.8 to -9.3 ps at FF
     - -7.1 to +9.1 ps at SS, -4.7 to -8.8 ps at FF
     - the same
   * - output ports, flow hold slack below sign-off's (``make
       hold-difference``)
     - not compared; the constraints raised the outputs' minimum delays
     - 11.63 ps or more below it
     - the same
