Tuba-TLC integration notes
==========================

These notes are for the owner of the DFE chip's top level, which carries two
instances of ``tuba_tlc``, one for each group of four antennas. The ports and
registers are described in the interface document (Tuba-TLC interface), and
the function in the specification (Tuba-TLC specification). Figures below
come from the closure run ``clean1`` (run 011), the whole ``make signoff``
of a fresh clone, unless a line names another source.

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
     - the block's constraints for each mode and corner, with the port
       delays resolved to numbers (see Clocks below), readable without any
       other file
   * - ``tuba_tlc_port_slack.txt``
     - the worst SS setup slack of each register-file read and write port,
       from the signed-off layout on the sign-off run's own parasitics;
       the first line names the database and parasitics
   * - ``tuba_tlc_liberty_slack.txt``
     - the timing model's port slack at the top set beside the block's own
       (see Timing models below)

Release 1.1
-----------

Release 1.1 changes only when ``HISTORY_MISS`` is set (see Bring-up
sequence). It is a functional ECO of release 1.0's routed layout: six gates
were added and five removed in the sequencer's status logic, and no other
cell moved. ``make eco1-views`` builds its views under ``build/eco1/views/``
with the same file names, beside those of release 1.0 under
``build/views/``. ``make eco1-views-compare`` sets them side by side. In run
``clean2`` (run 013) it gave the following.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 against release 1.0
   * - LEF abstract
     - identical, 248 signal pins and two supply pins
   * - SS and FF timing models
     - the same arcs, with values that moved by 0.39 ps at most (SS, arcs of
       ``tx_tvalid`` from ``clk_core``) and 0.18 ps at FF
   * - Hand-off constraints
     - the same lines; the stated clock latency moved by 0.02 ps at most
       (``clk_core`` 228.89 ps and ``pclk`` 135.66 ps at SS)
   * - Port-slack table
     - the same 15 ports; the largest change is 0.1 ps, and the worst port
       keeps +96.7 ps

So the top needs no change for release 1.1: the pins, edges and layers are
those of release 1.0, and its timing models can stand in for each other
within half a picosecond. Swap the views if you want the exact figures.

Pins
----

Keep the block's edges as the pin table gives them. The receive DFE should sit
against the west edge, because the RX budget leaves only 320 ps inside the
block, and the transmit DFE should drive the north edge. Positions are
measured along the edge from the die's lower left corner, in the routed DEF of
``clean1``.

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

``clk_core`` runs at 1.0 GHz and ``pclk`` at 100 MHz, with no phase relation.
The port budgets count from the mean clock arrival at the block's registers,
so balance the top's tree to the block's clock pin with that latency in view.
The hand-off constraints state the latency that they assume, measured from
the clock pin with the constraints' BUFx2 driving cell on the router's
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core
     - pclk
   * - SS
     - 228.87 ps
     - 135.64 ps
   * - FF
     - 136.27 ps
     - 81.71 ps

The sign-off run reports 230.28 and 138.91 ps at SS and 137.34 and 84.36 ps
at FF on its own parasitics. Clock skew at the registers is 17.8 ps and the
clock slew 23.6 ps.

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
two-block top and sets the result beside the block's own port slack:

.. list-table:: Worst setup slack of each interface at SS, functional mode (ps)
   :header-rows: 1

   * - Interface
     - Budget
     - Model at the top
     - Block, router's parasitics
     - Block, sign-off's parasitics
     - Sign-off
   * - TX in (``tx_tdata[43]``)
     - 450
     - 342.9
     - 338.5
     - 341.3
     - 322.5
   * - RX in (``rx_tuser[1]``)
     - 650
     - 99.8
     - 95.4
     - 94.5
     - 75.6
   * - cleaned RX out (``clean_tvalid``)
     - 650
     - 132.0
     - 138.5
     - 136.5
     - 155.3
   * - APB in (``apb_paddr[3]``)
     - 4,000
     - 5,178.7
     - 5,176.8
     - 5,188.9
     - 5,174.7
   * - APB out (``apb_prdata[3]``)
     - 4,000
     - 5,779.9
     - 5,786.6
     - 5,788.0
     - 5,802.8
   * - alarm
     - 4,000
     - 5,793.7
     - 5,800.3
     - 5,798.1
     - 5,812.8

The model and the block on the same parasitics agree within 7 ps. The top
drives both blocks' clock pins from one buffer, so the clock reaches each pin
a few picoseconds later and slower than at the block alone, which gains an
input about 4 ps and costs an output about 6.5 ps. The sign-off column
differs by a further 18.8 ps on clk_core and 14.7 ps on pclk, because the
sign-off command counts each port budget from its reference register's late
arrival (247.62 and 150.36 ps) rather than from the mean (228.87 and
135.64 ps). With that offset taken out, the model and sign-off agree within
5.4 ps, except on APB in (10.8 ps) and APB out (8.2 ps), where the router's
extraction puts the ``apb_paddr[3]`` path 12 ps slower than sign-off's. The
block's budgets are therefore met by the margin that the sign-off column
shows, and the model is safe to use at the top.

Resets and modes
----------------

Hold ``rst_core_n`` low for at least 22 ns and ``presetn`` for at least two
pclk cycles. Either reset can be asserted alone at any time. After
``rst_core_n`` rises, the block drops beats until it has loaded its settings
from the register bank, which takes up to 33 clk_core cycles, so start the
streams after ``STATE.READY`` reads one.

In functional mode tie ``test_mode`` and ``scan_en`` low. With ``test_mode``
high the reset synchronizers are bypassed, so each domain leaves reset with
its pin, every clock gate is open and the scan outputs are enabled.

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
   * - 0 to 5
     - clk_core
     - 1,181 each
     - ``scan_in[n]`` to ``scan_out[n]``
   * - 6
     - clk_core
     - 1,182
     - ``scan_in[6]`` to ``scan_out[6]``
   * - 7
     - pclk
     - 735
     - ``scan_in[7]`` to ``scan_out[7]``

To shift, hold both resets high, set ``test_mode`` and ``scan_en`` high, run
both clocks at 10 ns, and clock 1,182 cycles to load or unload every chain.
Drive ``scan_in`` and sample ``scan_out`` against the rising edge of the
chain's clock. For a capture cycle, take ``scan_en`` low for one clock with
``test_mode`` still high. ``make scan-sim`` shifts a pattern through all
eight chains of the routed netlist. The shift mode is signed off at 100 MHz
with 827 ps of setup slack at SS and 14.5 ps of hold slack at FF.

Bring-up sequence
-----------------

1. Release both resets and wait for ``STATE.READY``.
2. Write ``ANT_CFG[a]`` for each antenna with its delay, step sizes and alarm
   enable, and ``THRESHOLD``.
3. Start the transmit streams, then the receive streams. An antenna anchors at
   its first receive beat after its first transmit beat.
4. After a transmit stream restarts, write ``REANCHOR`` for its antenna.

In release 1.1 the start-up reads made while the history fills do not set
``HISTORY_MISS``, so a set flag is a real miss and can serve as an alarm or
a health check from the first beat. Release 1.0 sets it at every start-up,
so with that release write ``FLAGS`` with ones once the history holds the
delay.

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
receive beat every four cycles), the sign-off run gives 38.69 mW for one block
at TT, of which 0.62 mW is leakage and 38.07 mW dynamic. The four SRAMs take
17.34 mW of it, their Liberty figure, and the clock tree 3.85 mW. The SRAM
figures are estimates, because their Liberty is typical only, and the
activity comes from a run without cell delays, so glitch power is left out.
The sign-off command reports power at TT only, so leakage at SS was not
measured.

The static IR-drop limit of 3% per rail applies to the whole path from the
bumps to the cells, and the drops of the top's grid and of the block add. The
block's own drop, fed at its M9 straps with 1.5 mW for each SRAM, is 0.27%
on VDD (1.92 mV, at SRAM 2) and 0.24% on VSS, so up to 2.7% of each rail is
left for the top's grid and bumps.

Known points
------------

- The SRAM views are typical only, so SRAM paths, power and drop are
  estimates.
- The timing models' clock-to-output arcs are not derated (see Timing models).
- In release 1.0, ``HISTORY_MISS`` is set while an antenna's history fills
  after a reset. Release 1.1 sets it on real misses only.
- The ``ID`` register reads version 1 in both releases, so software cannot
  tell release 1.1 from 1.0 by register.
- In test mode every slot writes the taps, so adapted estimates are not
  meaningful there.
- A mutant that writes a partial estimate two cycles early survives one draw
  of the mutant analysis. It changes ``clean_tdata`` only while
  ``clean_tvalid`` is low.
