Tuba-TLC integration notes
==========================

These notes are for the owner of the DFE chip's top level, which carries two
instances of ``tuba_tlc``, one for each group of four antennas. The ports and
registers are described in the interface document (Tuba-TLC interface), and
the function in the specification (Tuba-TLC specification). Figures below
come from the sign-off runs ``r21`` (1.0 GHz and the 1.1 GHz grade) on the
layout that main builds, release 1.5's design with the mends of Changes
after release 1.5 (run 021), and from the views that ``make views`` builds
of it, unless a line names another release or run.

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
     - +86.1 ps / +5.4 ps
     - +34.4 ps / +5.4 ps
   * - worst register-file port (port-slack table)
     - +145.4 ps
     - +54.4 ps
   * - worst interface slack at SS through the model (TX, RX, cleaned)
     - +308.9, +113.6, +116.3 ps
     - +258.9, +81.8, +84.4 ps
   * - power on the workload at TT
     - 22.85 mW
     - 24.425 mW
   * - static IR drop of the block, worse rail
     - 0.20%
     - 0.22%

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

Changes after release 1.5
-------------------------

Main builds release 1.5's design with two mends, in a new layout of the
same outline, pins, macros, floorplan, grid and clock plan. Take its views
whole in place of release 1.5's.

``STATE.READY`` and ``ANCHORED`` now clear with a core reset and read one
again only from the status sets that show the core ready and each antenna
anchored (interface, Status registers). In release 1.5 they kept the values
from before the reset until the core's first status set after it, about 30
to 50 ns after ``rst_core_n`` rises, so a top that restarted its streams at
the first READY read lost the beats up to the core's first copy of its
settings. With release 1.5, wait for READY to read zero after a core reset
before you wait for it to read one. ``ID`` reads version 2 on both, so tell
them apart by the views, not by the register.

The layout constraints now lower the minimum output delays by the port hold
allowance, as they lowered the input delays, so the flow repairs hold at
the outputs 5 ps tighter than sign-off rather than 5 ps looser. The
hand-off constraints are not affected. The clock-tree stage also keeps
every port net as buffered, aims the leaves at 40 ps of slew, and leaves
out the clk_core root stage where the tree is already late enough (run
021). ``make views-compare`` sets the views of the 1.0 GHz grade beside
release 1.5's, rebuilt from its release commit:

.. list-table::
   :header-rows: 1

   * - View
     - Now against release 1.5
   * - LEF abstract
     - identical, 248 signal pins and two supply pins
   * - SS and FF timing models
     - the same 1,188 arcs on the same pins, with other tables; the first
       table values moved by 225.0 ps at most at SS and 128.3 ps at FF,
       both at the setup of ``apb_paddr[3]``, whose setup time fell from
       890 to 665 ps at SS; it keeps about 5 ns of slack
   * - functional and shift constraints
     - the same lines; 10 numbers in each functional file and 20 in each
       shift file differ, the mean clock arrivals, by 0.32 ps at most:
       clk_core 238.77 and 148.97 ps at SS and FF (release 1.5: 239.09
       and 149.26), pclk 125.00 and 81.08 ps (125.30 and 81.19)
   * - port-slack table
     - the same 15 ports; worst +145.4 ps against +151.9 ps, and the
       largest change +72.2 ps (``mac_entry[23:0]`` read)

The clock latency that the hand-off constraints state moved by 0.32 ps at
most, inside the top's 10 ps. Scan patterns are per layout, and this
layout's chain order is new (see Scan).

Release 1.5
-----------

Release 1.5 is a new layout of release 1.4's function. The ``ID`` register
reads 0x544C_02LL (version 2), as in release 1.4, because the function and
the registers do not change; tell the two releases apart by their views,
not by the register. The outline, the pins, the macros and their places,
the floorplan, the power grid and the clock plan are release 1.4's, and the
LEF abstract equals release 1.4's byte for byte. The layout carries 637
hold buffers in place of 5,925, and 7,823.4 um2 of cells in place of
8,273.9 um2. ``make views-compare`` sets the views of the 1.0 GHz grade
beside release 1.4's, rebuilt from its release commit:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5 against release 1.4
   * - LEF abstract
     - identical, 248 signal pins and two supply pins
   * - SS and FF timing models
     - the same 1,188 arcs on the same pins, with other tables; the first
       table values moved by 179.8 ps at most at SS and 90.6 ps at FF, both
       at the setup of ``apb_pwdata[9]``, whose setup time fell from 277 to
       116 ps at SS; it keeps about 5 ns of slack
   * - functional and shift constraints
     - the same lines; 10 numbers in each functional file and 20 in each
       shift file differ, the port delays by 2.23 ps at most at SS and
       2.15 ps at FF (the mean clock arrivals)
   * - port-slack table
     - the same 15 ports; worst +151.9 ps against +170.8 ps, and the largest
       change +29.8 ps (``lms_tap[95:64]`` read)

Take release 1.5's views whole. The clock latency that the hand-off
constraints state moved by 2.2 ps at most, inside the top's 10 ps. Scan
patterns are per release: release 1.5 keeps the eight chains, their ports,
clocks and lengths, but the order of the flip-flops in each chain is new
(see Scan), so patterns generated for release 1.4 do not apply.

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
from the clock pin with the constraints' BUFx2 driving cell on the layout's
final parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core
     - pclk
     - clk_core, release 1.2
   * - SS
     - 238.77 ps
     - 125.00 ps
     - 233.40 ps
   * - FF
     - 148.97 ps
     - 81.08 ps
     - 146.74 ps

The sign-off runs report 238.7 ps at SS and 149.0 ps at FF for clk_core on
their own parasitics, against 233.5 and 147.1 ps for release 1.2, so the
latency moved by 5.2 and 1.9 ps, inside the 10 ps that the top's balance
allows. Every clk_core register lies within 9.8 ps of the mean arrival at
SS (the shift mode's item over all 8,337 of them), the port registers
within 6.2 ps, and the clock slew at TT is 28.3 ps. Each SRAM pin lies
within 10 ps of the mean of its channel flip-flops at both corners (the
flow's final report: -7.1 to +9.1 ps at SS, -4.7 to -8.8 ps at FF).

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
     - Block, final parasitics
     - Sign-off
   * - TX in (``tx_tdata[38]``)
     - 450
     - 308.9
     - 301.2
     - 281.5
   * - RX in (``rx_tdata[21]``)
     - 650
     - 113.6
     - 105.7
     - 86.1
   * - cleaned RX out (``clean_tuser[1]``)
     - 650
     - 116.3
     - 127.6
     - 147.3
   * - APB in (``apb_paddr[8]``)
     - 4,000
     - 5,167.2
     - 5,161.9
     - 5,151.0
   * - APB out (``apb_pslverr``)
     - 4,000
     - 5,735.7
     - 5,747.0
     - 5,758.3
   * - alarm
     - 4,000
     - 5,800.8
     - 5,812.2
     - 5,823.5

.. list-table:: The same at the 1.1 GHz grade, clk_core interfaces (ps); the pclk rows are those of 1.0 GHz
   :header-rows: 1

   * - Interface
     - Budget
     - Model at the top
     - Block, final parasitics
     - Sign-off
   * - TX in (``tx_tdata[38]``)
     - 409.05
     - 258.9
     - 251.1
     - 231.4
   * - RX in (``rx_tdata[21]``)
     - 590.85
     - 81.8
     - 73.8
     - 54.2
   * - cleaned RX out (``clean_tuser[1]``)
     - 590.85
     - 84.4
     - 95.7
     - 115.4

Since release 1.5 the layout's final parasitics come from the same
extraction as sign-off's, so the block reads the same on both (one column
above). The sign-off column differs from the others by a further 19.7 ps on
clk_core and 11.3 ps on pclk, because the sign-off command counts each port
budget from its reference register's late arrival (258.43 and 136.33 ps)
rather than from the mean (238.77 and 125.00 ps). With that offset taken
out, the model and sign-off agree within 11.4 ps on every interface at both
grades (``make liberty-slack``: the model reads the cleaned output 11.3 ps
more pessimistic and the TX input 7.8 ps less). The block's budgets are
therefore met by the margin that the sign-off column shows, and the model
is safe to use at the top once the top keeps the 8 ps by which it reads the
TX input high.

Resets and modes
----------------

Hold ``rst_core_n`` low for at least 22 ns and ``presetn`` for at least two
pclk cycles. Either reset can be asserted alone at any time. After
``rst_core_n`` rises, the block drops beats until it has loaded its settings
from the register bank, which takes up to 33 clk_core cycles (36 at the 1.1
GHz grade), so start the streams after ``STATE.READY`` reads one.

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

The order of the flip-flops in each chain is per layout. This layout's,
traced from its routed netlist by ``make scan-sim`` into
``build/verify/scan/chain_order.txt`` (each flip-flop's stage from
``scan_in`` and the inversions before its scan input), begins and ends as
follows; generate patterns from that file or from the netlist itself:

.. list-table:: Chains of the routed netlist
   :header-rows: 1

   * - Chain
     - Inversions, ``scan_in`` to ``scan_out``
     - First flip-flop (stage 1)
     - Last flip-flop
   * - 0
     - 1,191
     - ``u_basis.correction_q_second[1]``
     - ``u_basis.step_i[5]``
   * - 1
     - 1,209
     - ``u_basis.out_u3_i[4]``
     - ``u_regfile.staged_slice[3].staged_u3[9]``
   * - 2
     - 1,191
     - ``u_regfile.staged_slice[3].staged_u3[3]``
     - ``u_regfile.bank_slice[1].antenna_slice[2].group_slice[2].entry[20]``
   * - 3
     - 1,193
     - ``u_regfile.bank_slice[1].antenna_slice[2].group_slice[2].entry[6]``
     - ``u_regfile.bank_slice[2].antenna_slice[2].group_slice[0].entry[23]``
   * - 4
     - 1,215
     - ``u_regfile.bank_slice[2].antenna_slice[2].group_slice[1].entry[4]``
     - ``u_rx_path.power[11]``
   * - 5
     - 1,211
     - ``u_tx_intake.port_antenna[1]``
     - ``lane_slice[2].u_mac_lane.part_qi_low[0]``
   * - 6
     - 1,201
     - ``lane_slice[2].u_mac_lane.tap_i[14]``
     - ``u_tx_intake.history_slice[1].written_count[1]``
   * - 7
     - 735
     - ``u_cdc_status.receive_word[159]``
     - ``u_cdc_status.receive_word[64]``

The flip-flop names are the netlist's, without the synthesis suffix
(``$_DFF_P_`` and the like). Inversions beyond the chain's length come from
inverters that the layout put on a link.

To shift, hold both resets high, set ``test_mode`` and ``scan_en`` high, run
both clocks at 10 ns, and clock 1,191 cycles to load or unload every chain.
Drive ``scan_in`` and sample ``scan_out`` against the rising edge of the
chain's clock. For a capture cycle, take ``scan_en`` low for one clock with
``test_mode`` still high. ``make scan-sim`` shifts a pattern through all
eight chains of the routed netlist. The shift mode is signed off at 100 MHz
with +829.9 ps of setup slack at SS (+738.9 ps under the grade's
configuration, where the one-period bound of the crossings is 909 ps) and
+5.4 ps of hold slack at FF (release 1.5: 832.5, 741.5 and 5.8 ps). In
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
4. After either stream of an antenna restarts or loses samples, write
   ``REANCHOR`` for its antenna. Where you stop a receive stream yourself,
   write it while the stream is stopped, so that the first beat after the
   restart anchors afresh.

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
runs give 22.85 mW for one block at TT at 1.0 GHz and 24.425 mW at the grade,
against 22.99 and 24.58 mW for release 1.5, 23.13 and 24.735 mW for release
1.4, and a goal of 28.0 mW at each.

.. list-table:: Power on the workload at TT (mW), by ``scripts/power_groups.py`` from each run's instance table
   :header-rows: 1

   * - Group
     - Release 1.5, 1.0 GHz
     - Now, 1.0 GHz
     - Now, 909 ps
   * - SRAM macros (6.00 fixed)
     - 7.86
     - 7.86
     - 7.99
   * - clock tree and clock gates
     - 2.67
     - 2.60
     - 2.85
   * - sequential cells
     - 5.82
     - 5.81
     - 6.36
   * - combinational cells, hold buffers among them
     - 6.64
     - 6.59
     - 7.22
   * - total
     - 22.99
     - 22.85
     - 24.425

Release 1.5's groups come from its sign-off runs ``r7``, and again from a
power run of its layout rebuilt from its release commit, which gave
22.988 mW. The new netlist first gave a clk_core tree of 8 levels and
2.94 mW in the clock group; with the leaves aimed at 40 ps of slew the tree
has 7 levels and the clock group 2.60 mW.

The macro group holds more than Liberty's figure: the sign-off command adds
the 1.5 mW per SRAM that the limits give for the drop analysis, 6.00 mW for
the four, to the macros' own clock energy and leakage. Each SRAM's Liberty
charges 1.345 pJ on every clock edge whatever its enable is, so release 1.1
spent 10.77 mW on the four clock pins. Release 1.2 clocks each macro only in
its access cycles, two in sixteen on the workload. Leakage is 0.64 mW now
as in releases 1.3 to 1.5 (0.61 mW in release 1.2), with 15.0% SLVT
cells (14.2% in release 1.5, 12.2% in release 1.4, 5.6% in release 1.2). The SRAM figures are estimates,
because their Liberty is typical only, and the activity comes from a run
without cell delays, so glitch power is left out. The sign-off command
reports power at TT only, so leakage at SS was not measured.

The static IR-drop limit of 3% per rail applies to the whole path from the
bumps to the cells, and the drops of the top's grid and of the block add. The
block's own drop, fed at its M9 straps with 1.5 mW for each SRAM, is 0.20% (1.42 mV)
on the worse rail at 1.0 GHz and 0.22% (1.56 mV) at the grade, so up to 2.7% of each
rail is left for the top's grid and bumps.

Known points
------------

- The SRAM views are typical only, so SRAM paths, power and drop are
  estimates.
- The timing models' clock-to-output arcs are not derated (see Timing models).
- The ``ID`` register reads version 1 up to release 1.3.1 and 2 from
  release 1.4; release 1.5 reads 2 as well, since its function and
  registers are release 1.4's, and so does the layout that main builds, in
  which ``READY`` and ``ANCHORED`` clear with a core reset (Changes after
  release 1.5). Software cannot tell those two from the register, so wait
  for ``READY`` to read zero after a core reset before waiting for one if
  the block may be release 1.5. Both grades of a release read the same
  version. Which versions a later metal-only change can reach depends on
  the version bits' tie cells, which release 1.5 keeps where release 1.4
  left them; no such change has been tried on release 1.5.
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
- Spare cells are 754 in 58 groups at release 1.2's rule (release 1.5: 780
  in 60, release 1.2: 728 in 56), one group for each tile that the netlist
  fills.
- The flow downsizes logic with setup room on global routes but runs no
  recovery by slack after closure. The layout has 728 hold buffers,
  77 of them on scan inputs (release 1.5: 637 and 78, release 1.4: 5,925 and 5,067).
- The spare groups hold no hold-buffer cell, and hold slack at FF is
  +5.4 ps, so a later metal-only change that lengthens no path but speeds
  one up has little hold room and only BUFx2 spares to mend it.
- The SRAM clock pins are sized to their channel flip-flops at the
  clock-tree stage, and later repair and routing move them by up to 7 ps.
  On this layout the worst is ``u_history_1`` at +9.1 ps at SS, 0.9 ps
  inside the specification's 10 ps; nothing after the tree stage sizes
  them again.
- Mutant 100 of the usual draw, the status-valid condition of the register
  that holds ``READY`` and ``ANCHORED`` inverted, makes those fields follow
  each status set one pclk edge later. The alarm case of the core reset status testbench catches it (``make
  core-reset-alarm-fails``, and the sign-off draw of run ``m100``: 19 of 20
  in control logic). The case rests on one edge alignment taken from the
  RTL, that ``alarm`` rises at the pclk edge at which ``STATE`` takes the
  same status set, and the design's own bench alone, which is what binds at
  a release, still misses the mutant (18 of 20 in control logic in run
  ``final21``).
- Up to release 1.3.1 every clock gate's test enable is ``test_mode``, so
  no scan capture exercises a functional enable (review row Q5). Release 1.4
  moves it to ``scan_en``. Release 1.5 adds an RTL case that raises
  ``scan_en`` during traffic (``make scan-traffic``). In it the taps and
  the LMS step terms load behind their gates alone, so 43 of its 96 runs
  differ from the model with ``scan_en`` high; they are listed misses. In
  the netlist ``scan_en`` high shifts the chains, so this does not arise in
  use, and the RTL stays frozen.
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
