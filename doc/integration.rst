Tuba-TLC integration notes
==========================

These notes are for the owner of the DFE chip's top level, which carries two
instances of ``tuba_tlc``, one for each group of four antennas. The ports and
registers are described in the interface document (Tuba-TLC interface), and
the function in the specification (Tuba-TLC specification). Figures below
come from release 1.3's sign-off runs ``r1000`` (1.0 GHz) and ``r1100``
(the 1.1 GHz grade) on the one layout of release 1.3 (run 017), and from
the views that ``make views`` builds of it, unless a line names another
source.

Views
-----

``make views`` builds every view from the repository and gathers them under
``build/views/``. ``make views-check`` then reads them as your top would: the
LEF abstract with the kit's technology and cell LEFs, the Liberty of one
corner at a time, and a top netlist with two blocks
(``tests/cases/views_top.v`` with ``tests/cases/views_top.sdc``), timed so
that the block's port arcs appear in the top's paths. It fails on a view that
is missing, does not read, or whose pins differ from the netlist's ports.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tuba_tlc.gds``
     - layout, with the standard cells and SRAMs as instances; the SRAM
       cells are empty, because the kit has no drawn SRAM
   * - ``tuba_tlc.lef``
     - abstract, 167.40 x 125.55 um, 248 signal pins on M4 and M5,
       obstructions on M1 to M7, supply pins on M9
   * - ``tuba_tlc_SS.lib``, ``tuba_tlc_FF.lib``
     - timing models at SS and FF, each written in a session that read only
       that corner's libraries
   * - ``tuba_tlc.v``
     - final netlist, with the scan chains, the ECO's hold buffers and no
       fill cells
   * - ``tuba_tlc_SS.spef``, ``tuba_tlc_FF.spef``
     - the block's parasitics; the kit's extraction rules hold one process
       corner, so the two files are the same
   * - ``sdc/tuba_tlc_func_SS.sdc``, ``_func_FF``, ``_shift_SS``,
       ``_shift_FF``
     - the block's constraints at 1.0 GHz for each mode and corner, with
       the port delays resolved to numbers (see Clocks below), readable
       without any other file
   * - ``sdc/tuba_tlc_1100mhz_func_SS.sdc`` and the other three
     - the same at the 1.1 GHz grade, clk_core at 909 ps
   * - ``tuba_tlc_port_slack.txt``, ``tuba_tlc_1100mhz_port_slack.txt``
     - the worst SS setup slack of each register-file read and write port
       at each grade's period, from the signed-off layout on that grade's
       sign-off parasitics; the first lines name the database, the
       parasitics and the period
   * - ``tuba_tlc_liberty_slack.txt``, ``tuba_tlc_1100mhz_liberty_slack.txt``
     - the timing model's port slack at the top set beside the block's own,
       at each grade (see Timing models below)

Speed grades
------------

One layout and one set of views serve two speed grades. Take the same GDS,
LEF, netlist, timing models and parasitics for either, and the constraints
and port-slack table of the grade that the chip runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz grade
   * - clk_core period
     - 1000 ps
     - 909 ps
   * - constraints
     - ``sdc/tuba_tlc_*.sdc``
     - ``sdc/tuba_tlc_1100mhz_*.sdc``
   * - TX input delay, RX input and cleaned output delay
     - 450 ps, 650 ps
     - 409.05 ps, 590.85 ps (45% and 65% of the period)
   * - pclk, APB budgets, scan shift
     - 100 MHz, 4 ns, 100 MHz
     - the same
   * - latency, RX port to cleaned port
     - 2 cycles, 2.0 ns
     - 2 cycles, 1.82 ns
   * - throughput
     - one RX beat every 4 cycles, 250 Msps
     - one RX beat every 4 cycles, 275 Msps
   * - setup at SS / hold at FF (sign-off)
     - +111.6 ps / +13.8 ps
     - +40.0 ps / +13.8 ps
   * - worst register-file port (port-slack table)
     - +177.8 ps
     - +86.8 ps
   * - worst interface slack at SS through the model (TX, RX, cleaned)
     - +337.0, +141.3, +118.4 ps
     - +286.9, +109.5, +86.5 ps
   * - power on the workload at TT
     - 23.13 mW
     - 24.73 mW
   * - static IR drop of the block, worse rail
     - 0.18%
     - 0.20%

The DFEs on either side run on the same clk_core, so at the grade the top
gives the block 45% and 65% of the shorter period at its ports, as the
grade's constraints do. Hold does not depend on the period, so the hold
figures are the same. The crossings to and from pclk take whole clk_core
cycles, so at the grade a pclk cycle spans 11 clk_core cycles rather than
10. The first configuration set after a core reset then reaches the core 23
to 34 clk_core cycles after the core end of the handshake leaves reset,
against 21 to 31 at 1.0 GHz (specification, Nominal latencies), and a
configuration write a cycle or two later in clk_core cycles. Wait for
``STATE.READY`` after a core reset rather than count cycles, at either
grade. Since release 1.3.1 the bench runs each grade at its own period on
vectors written for that period, and every run passes at both.

Release 1.4
-----------

Release 1.4 is a metal-only ECO of release 1.3.1's layout. The ``ID``
register reads version 2 (0x544C_0206), and every clock gate takes
``scan_en`` as its test enable instead of ``test_mode``. No pin, cell, place,
clock tree or layer from M5 up changed, so the LEF abstract equals release
1.3.1's byte for byte and the top's floorplan, grid and clock balance stand
as they are. In its release commit ``4972625``, ``make eco14`` builds the
layout under ``build/eco14/flow`` and ``make eco14-views`` its views under
``build/eco14/views``, with the constraints and port-slack tables named
``tuba_tlc_eco14`` (1.0 GHz) and ``tuba_tlc_eco14_1100mhz`` (the grade).
``make eco14-views-compare`` sets them beside release 1.3.1's:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4 against release 1.3.1
   * - LEF abstract
     - identical, 248 signal pins and two supply pins
   * - SS and FF timing models
     - the same arcs and tables; values moved by 1.23 ps at most at SS and
       0.59 ps at FF, both at ``apb_pwdata[12]``; the ``scan_en`` pin keeps
       its 0.71 fF, because its port buffer drives the new loads
   * - functional constraints
     - the same lines, port delays within 0.01 ps
   * - shift constraints
     - six lines added, which leave ``scan_en`` free with 0 to 5 ns of input
       delay from each clock; none removed
   * - port-slack tables
     - the same ports; the largest change is 0.1 ps

What the top must do in test mode changes in one respect. With
``test_mode`` high, ``scan_en`` now decides whether the gates are open, so
hold it high for the whole shift and low for exactly the capture clocks,
and change it only within its budget: 0 to 5 ns after the clock edge of the
domain that it serves, at 100 MHz (the integration rule for every other test
port). In functional mode tie it low, as before. A tester program written
for release 1.3.1 shifts the same, but its capture results differ wherever a
gate's enable is low, because those flip-flops now hold their value.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3's layout, views and RTL byte for byte, signed
off at both grades. Only the testbench and its vectors changed: the bench
runs clk_core at exactly the period of its run and reads the vectors
written for that period (``tests/cases`` at 1.0 ns,
``tests/cases/clk_core_909ps`` at 909 ps). The power figure of the grade is
24.73 mW on the 909 ps workload, against 24.75 mW on release 1.3's vectors,
which ran at 910 ps. Nothing at the block's ports changed, so a top that
took release 1.3's views needs no change.

Release 1.3
-----------

Release 1.3 has release 1.2's function in a new layout, closed at clk_core
909 ps, that serves both speed grades (see Speed grades). The outline, the
pins and their edges, layers and order are those of release 1.2, and
``make views-compare`` sets the views of both releases side by side, with
release 1.2's rebuilt from its release commit:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against release 1.2
   * - LEF abstract
     - identical, 248 signal pins and two supply pins
   * - SS and FF timing models
     - the same 1,188 arcs on the same pins, with other tables; the first
       table values moved by 203.5 ps at most at SS and 103.0 ps at FF, both
       at the setup of ``apb_paddr[2]``, which keeps about 5 ns of slack
   * - Hand-off constraints at 1.0 GHz
     - the same lines; the port delays moved by 4.97 ps at most at SS (the
       clk_core latency, 238.37 ps against 233.40 ps) and 1.35 ps at FF
       (``pclk`` inputs)
   * - Hand-off constraints of the grade
     - new, the same lines as those at 1.0 GHz with clk_core at 909 ps and
       its port delays and crossing bounds from that period
   * - Port-slack table at 1.0 GHz
     - the same 15 ports and two staged inserts; the worst port has
       +177.8 ps (bank 2) on the sign-off parasitics, against +81.3 ps in
       the rebuilt release 1.2 table on the router's parasitics (+90.0 ps in
       its signed-off table)
   * - Port-slack table of the grade
     - new, every port met, worst +86.8 ps (bank 2)

Take release 1.3's views whole. The clock latency that the hand-off
constraints state moved by about 5.0 ps at SS and 0.4 ps at FF, inside the
top's 10 ps, and the RTL adds one cycle inside the adaptation loop only, so
the ports behave as in release 1.2: two cycles from a receive beat to its
cleaned beat, one receive beat every four cycles.

Release 1.2
-----------

Release 1.2 has release 1.1's function in a new layout that takes 22.66 mW
on the workload in place of 38.69 mW (see Power). The outline, the pins and
their edges, layers and order are those of release 1.1, and ``make
views-compare`` sets the views of both releases side by side:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2 against release 1.1
   * - LEF abstract
     - identical, 248 signal pins and two supply pins
   * - SS and FF timing models
     - the same 1,188 arcs on the same pins, with other table templates;
       the first table values moved by 69.9 ps at most at SS and 41.9 ps at
       FF, both at the setup of ``apb_pwdata[1]``, which has over 5 ns of
       slack (see Timing models for each interface)
   * - Hand-off constraints
     - the same lines; the port delays moved by 5.5 ps at most at SS
       (``pclk`` inputs) and 10.5 ps at FF (``clk_core`` inputs), with the
       stated latency
   * - Port-slack table
     - the same 15 ports; the worst port has +90.0 ps (tap write, bank 2),
       and the largest change is at the MAC read of bank 2, which keeps
       over 300 ps

Release 1.2's views were to be taken whole; against release 1.1 the clock
latency that its hand-off constraints state moved by about 4.5 ps at SS and
10.5 ps at FF.

Pins
----

Keep the block's edges as the pin table gives them. The receive DFE should sit
against the west edge, because the RX budget leaves only 320 ps inside the
block at 1.0 GHz (288.15 ps at the grade), and the transmit DFE should
drive the north edge. Positions are measured along the edge from the die's
lower left corner, in the routed DEF of release 1.0's closure run
``clean1``. The LEF abstracts of releases 1.2 and 1.3 are identical to
release 1.1's, so the positions hold.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order
     - Span (um)
   * - north
     - M5
     - ``tx_tdata[0]`` to ``[63]``, ``tx_tuser[1:0]``, ``tx_tvalid``, west
       to east
     - x = 9.52 to 157.88
   * - west
     - M4
     - ``rx_tdata[0]`` to ``[31]``, ``rx_tuser``, ``rx_tvalid``, then
       ``clean_tdata[0]`` to ``[31]``, ``clean_tuser``, ``clean_tvalid``,
       north to south
     - y = 81.08 to 10.57
   * - south
     - M5
     - ``clk_core`` (x = 19.26), ``rst_core_n`` (30.97), then ``pclk``,
       ``presetn``, ``apb_paddr``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``alarm``, west to
       east
     - x = 19.26 to 158.46
   * - east
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, then
       ``scan_out[0]`` to ``[7]``, north to south
     - y = 86.51 to 39.08

Bus bits run bit 0 first. Signal wires use M2 to M7, and M8 and M9 carry only
the block's supply, so don't route the top's signals over the block below M8,
and connect the top's grid to the block's 15 VDD and 15 VSS straps on M9.

Clocks
------

``clk_core`` runs at 1.0 GHz, or at 909 ps at the 1.1 GHz grade, and
``pclk`` at 100 MHz, with no phase relation. The port budgets count from
the mean clock arrival at the block's registers, so balance the top's tree
to the block's clock pin with that latency in view. The hand-off
constraints of both grades state the latency that they assume, measured
from the clock pin with the constraints' BUFx2 driving cell on the router's
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core
     - pclk
     - clk_core, release 1.2
   * - SS
     - 238.37 ps
     - 127.53 ps
     - 233.40 ps
   * - FF
     - 147.11 ps
     - 81.73 ps
     - 146.74 ps

The sign-off runs report 239.5 ps at SS and 148.0 ps at FF for clk_core on
their own parasitics, against 233.5 and 147.1 ps for release 1.2, so the
latency moved by 6.0 and 0.9 ps, inside the 10 ps that the top's balance
allows. Clock skew at the registers is 23.4 ps (release 1.2: 34.4 ps), the
port registers stay within 14.8 ps of the mean arrival (22.4 ps), and the
clock slew is 29.5 ps. Each SRAM pin lies within 7 ps of the mean of its
channel flip-flops at both corners.

Timing models
-------------

Each model holds setup and hold arcs from the clock pins to every input and
clock-to-output arcs to every output, at its corner, with the block's derates
in the setup and hold arcs. It leaves out what a model of a synchronous block
can't carry: the crossings between clk_core and pclk (inside the block), the
reset pins' ``set_max_delay`` exceptions (the model gives the resets plain
setup arcs, and the top should leave them asynchronous, as the block's own
constraints do), and test mode (the models are written in functional mode,
with ``test_mode`` and ``scan_en`` held low). The clock-to-output arcs carry
no late derate, so apply your own 5% OCV at the top, as
``tests/cases/views_top.sdc`` does; without it the output slack reads about
13 ps high at ``clean_tvalid``.

``make liberty-slack`` times each interface through the SS model at the
two-block top, with each grade's resolved constraints, and sets the result
beside the block's own port slack:

.. list-table:: Worst setup slack of each interface at SS, functional mode, 1.0 GHz (ps)
   :header-rows: 1

   * - Interface
     - Budget
     - Model at the top
     - Block, router's parasitics
     - Block, sign-off's parasitics
     - Sign-off
   * - TX in (``tx_tdata[25]``)
     - 450
     - 337.0
     - 322.4
     - 324.9
     - 305.1
   * - RX in (``rx_tuser[0]``)
     - 650
     - 141.3
     - 126.9
     - 131.4
     - 111.6
   * - cleaned RX out (``clean_tvalid``)
     - 650
     - 118.4
     - 136.8
     - 133.5
     - 153.4
   * - APB in (``apb_paddr[2]``)
     - 4,000
     - 4,996.0
     - 4,990.8
     - 5,011.8
     - 5,009.4
   * - APB out (``apb_prdata[3]``)
     - 4,000
     - 5,763.0
     - 5,774.4
     - 5,773.2
     - 5,786.7
   * - alarm
     - 4,000
     - 5,801.6
     - 5,813.1
     - 5,812.8
     - 5,826.3

.. list-table:: The same at the 1.1 GHz grade, clk_core interfaces (ps); the pclk rows are those of 1.0 GHz
   :header-rows: 1

   * - Interface
     - Budget
     - Model at the top
     - Block, router's parasitics
     - Block, sign-off's parasitics
     - Sign-off
   * - TX in (``tx_tdata[25]``)
     - 409.05
     - 286.9
     - 272.3
     - 274.8
     - 255.0
   * - RX in (``rx_tuser[0]``)
     - 590.85
     - 109.5
     - 95.1
     - 99.6
     - 79.8
   * - cleaned RX out (``clean_tvalid``)
     - 590.85
     - 86.5
     - 105.0
     - 101.7
     - 121.6

The sign-off column differs from the others by a further 19.8 ps on
clk_core and 13.4 ps on pclk, because the sign-off command counts each port
budget from its reference register's late arrival (258.18 and 140.96 ps)
rather than from the mean (238.37 and 127.53 ps). With that offset taken
out, the model and sign-off agree within 15.2 ps on the clk_core interfaces
at both grades (the model reads the cleaned output 15.2 ps more pessimistic
and the TX input 12.1 ps less) and within 26.9 ps on the pclk interfaces,
which keep about 5 ns. The block's budgets are therefore met by the margin
that the sign-off column shows, and the model is safe to use at the top
once the top keeps the 12 ps by which it reads the TX input high.

Resets and modes
----------------

Hold ``rst_core_n`` low for at least 22 ns and ``presetn`` for at least two
pclk cycles. Either reset can be asserted alone at any time. After
``rst_core_n`` rises, the block drops beats until it has loaded its settings
from the register bank, which takes up to 33 clk_core cycles, so start the
streams after ``STATE.READY`` reads one.

In functional mode tie ``test_mode`` and ``scan_en`` low. With ``test_mode``
high the reset synchronizers are bypassed, so each domain leaves reset with
its pin, and the scan outputs are enabled. Up to release 1.3.1 every clock
gate is then open too. From release 1.4 the gates are open while
``scan_en`` is high and follow their enables while it is low.

Scan
----

The block has eight chains of ASAP7 scan flip-flops, which give QN, so each
chain inverts at every flip-flop. Only the reset synchronizers' own
flip-flops are left out.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Ports
   * - 0 to 6
     - clk_core
     - 1,191 each
     - ``scan_in[n]`` to ``scan_out[n]``
   * - 7
     - pclk
     - 735
     - ``scan_in[7]`` to ``scan_out[7]``

To shift, hold both resets high, set ``test_mode`` and ``scan_en`` high, run
both clocks at 10 ns, and clock 1,191 cycles to load or unload every chain.
Drive ``scan_in`` and sample ``scan_out`` against the rising edge of the
chain's clock. For a capture cycle, take ``scan_en`` low for one clock with
``test_mode`` still high. ``make scan-sim`` shifts a pattern through all
eight chains of the routed netlist. The shift mode is signed off at 100 MHz
with 833.7 ps of setup slack at SS (742.7 ps under the grade's
configuration, where the one-period bound of the crossings is 909 ps) and
13.8 ps of hold slack at FF. In
release 1.3.1 test mode opens every clock gate, the SRAM gates too, so every
gated flip-flop shifts and captures. In release 1.4 ``scan_en`` opens them,
so every gated flip-flop still shifts, and in a capture cycle only the groups
whose gates are enabled load. ``make scan-capture-sim`` loads, captures with
``scan_en`` low and unloads the routed netlist, and checks that the
flip-flops of 19 closed gates unload exactly what was loaded.

Bring-up sequence
-----------------

1. Release both resets and wait for ``STATE.READY``.
2. Write ``ANT_CFG[a]`` for each antenna with its delay, step sizes and alarm
   enable, and ``THRESHOLD``.
3. Start the transmit streams, then the receive streams. An antenna anchors at
   its first receive beat after its first transmit beat.
4. After a transmit stream restarts, write ``REANCHOR`` for its antenna.

The start-up reads made while the history fills do not set
``HISTORY_MISS``, so a set flag is a real miss and can serve as an alarm or
a health check from the first beat.

The anchor captures the transmit count in the cycle of the receive beat, and
counts a transmit beat of that same cycle. If an antenna's transmit beats
drift across its receive beats, for example two 16 and 17 cycle patterns of
different phase, an anchor taken later can land one beat away from an earlier
one, and the one-beat slack of the history is then used up on that side. Keep
each antenna's transmit beats at least two cycles away from its receive
beats, or check the delay after each re-anchor.

Power
-----

On the bench's sustained workload (run ``test=workload``, 29.6 us at one
receive beat every four cycles at 1.0 GHz, 26.9 us at 909 ps), the sign-off
runs give 23.13 mW for one block at TT at 1.0 GHz and 24.75 mW at the
grade, against 22.66 mW for release 1.2 and a goal of 28.0 mW at each.

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 1.3, 1.0 GHz
     - Release 1.3, 909 ps
   * - SRAM macros
     - 7.85
     - 7.85
     - 7.99
   * - clock tree
     - 2.48
     - 2.56
     - 2.81
   * - sequential cells
     - 5.61
     - 5.85
     - 6.42
   * - combinational cells
     - 6.72
     - 6.86
     - 7.53
   * - total
     - 22.66
     - 23.13
     - 24.75

The macro group holds more than Liberty's figure: the sign-off command adds
the 1.5 mW per SRAM that the limits give for the drop analysis, 6.00 mW for
the four, to the macros' own clock energy and leakage. Each SRAM's Liberty
charges 1.345 pJ on every clock edge whatever its enable is, so release 1.1
spent 10.77 mW on the four clock pins. Release 1.2 clocks each macro only in
its access cycles, two in sixteen on the workload. Leakage is 0.64 mW in
release 1.3 (0.61 mW in release 1.2), with more SLVT cells (12.2% against
5.6%). The SRAM figures are estimates,
because their Liberty is typical only, and the activity comes from a run
without cell delays, so glitch power is left out. The sign-off command
reports power at TT only, so leakage at SS was not measured.

The static IR-drop limit of 3% per rail applies to the whole path from the
bumps to the cells, and the drops of the top's grid and of the block add. The
block's own drop, fed at its M9 straps with 1.5 mW for each SRAM, is 0.18%
on the worse rail (1.28 mV) at 1.0 GHz and 0.20% (1.41 mV) at the grade, so
up to 2.8% of each rail is left for the top's grid and bumps.

Known points
------------

- The SRAM views are typical only, so SRAM paths, power and drop are
  estimates.
- The timing models' clock-to-output arcs are not derated (see Timing models).
- The ``ID`` register reads version 1 up to release 1.3.1 and 2 from
  release 1.4. Both grades of a release read the same version.
- In control logic the bench catches 18 of the 20 drawn mutants in release
  1.3.1 and the test-mode bench one more, and 19 of 20 in release 1.4, where
  sign-off sets mutant 98 aside as visible in scan only and draws another.
  The survivor in both, ``u_sequencer.partial_valid`` stuck at 1, changes no
  cleaned beat, error, residual power or tap write in functional mode, and
  with release 1.4's gates none in test mode either, by the formal check
  ``make proof-mutant-103`` (run 019). It shows only in ``clean_tdata``
  while ``clean_tvalid`` is low, and in release 1.3.1's test mode, where the
  open gates let a dropped beat's error step another antenna's taps.
- The SRAM gates and their pin buffers are sized on placement estimates
  before the leaves are resized and the layout is routed (review row C2).
  Tree settings that differ only slightly moved setup by up to 20 ps and the
  hold buffers by up to 600 between runs.
- Spare cells are 780 in 60 groups at release 1.2's rule, because the larger
  netlist fills four more tiles than release 1.2's 728 in 56.
- No power recovery by slack was run after closure; both grades meet the
  power goal without it. 5,067 of the 5,925 hold buffers sit on scan inputs
  (run 018).
- Up to release 1.3.1 every clock gate's test enable is ``test_mode``, so
  no scan capture exercises a functional enable (review row Q5). Release 1.4
  moves it to ``scan_en``. In RTL no run raises ``scan_en``, so the gates'
  test enables are checked only on the netlist (``make gate-enables``),
  and a load condition lost behind a gate shows in no RTL run (the drawn
  mutant 98 of that kind is set aside by sign-off as visible in scan only).
- In the four-state reset simulation ``scan_out`` in test mode is checked
  after a scan load rather than right after reset, because the last
  flip-flop of a chain holds data that no reset clears.
- If a transmit stream stops while its receive stream runs on for about
  65,000 beats, the history distance wraps below 258 and old words are read
  without a new flag. The flag was set before, and the antenna needs a
  re-anchor (review row E4).
- Up to release 1.3.1 every slot writes the taps in test mode, so adapted
  estimates are not meaningful there. From release 1.4 test mode adapts as
  functional mode does, and a frozen antenna's taps hold.
