Tuba-TLC integration notes
==========================

These notes are for the owner of the DFE chip's top level, which carries two
instances of ``tuba_tlc``, one for each group of four antennas. The ports and
registers are described in the interface document (Tuba-TLC interface), and
the function in the specification (Tuba-TLC specification).

Views
-----

``make views`` builds every view from the repository and gathers them under
``build/views/``. ``make views-check`` then reads them as your top would,
with two blocks in ``tests/cases/views_top.v``.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - ``final.gds``
     - layout, with the standard cells and SRAMs as instances
   * - LEF abstract
     - placement and routing at the top; pins on M4 and M5, obstructions
       on M1 to M7, supply pins on M9
   * - Liberty, SS and FF
     - timing of the block at the slow and fast corners, each written in a
       session of its own
   * - netlist
     - the final Verilog netlist, with the scan chains
   * - SPEF
     - the block's parasitics; the kit's extraction rules hold one process
       corner, so the SS and FF files are the same
   * - SDC
     - ``sdc/tuba_tlc_func_SS.sdc`` and the same for the shift mode and FF:
       the committed constraints with the block's mean clock arrival at that
       corner counted into each port delay, as the header states
   * - port-slack table
     - the worst setup slack of each register-file port at SS, on sign-off's
       parasitics once sign-off has judged the layout; the first line names
       the database and parasitics

Placement at the top
--------------------

Keep the block's edges as the pin table gives them: TX carriers on the north
edge, RX in and cleaned RX out on the west edge, APB, alarm, clocks and resets
on the south edge, and the test pins on the east edge. The receive DFE should
sit against the west edge, because the RX budget leaves only 320 ps inside the
block and the receive side keeps the rest of the cycle for its own wiring. The
transmit DFE should drive the north edge. Don't route top-level signals over
the block below M8. M8 and M9 carry the block's supply, so connect the top's
grid to the block's M9 straps.

Clocks, resets and modes
------------------------

``clk_core`` runs at 1.0 GHz and ``pclk`` at 100 MHz, with no phase relation.
Balance the top's tree so that ``clk_core`` arrives at the block's pin with
the latency that the block's Liberty view was written for, because the port
budgets count from the mean arrival at the block's registers.

Hold ``rst_core_n`` low for at least 22 ns and ``presetn`` for at least two
pclk cycles. Either reset can be asserted alone at any time. After
``rst_core_n`` rises, the block drops beats until it has loaded its settings
from the register bank, which takes up to 33 clk_core cycles, so start the
streams after ``STATE.READY`` reads one.

In functional mode tie ``test_mode`` and ``scan_en`` low. In scan shift, both
are high, both clocks run at 10 ns, chain 7 is on pclk and chains 0 to 6 are
on clk_core. The chains invert at each flip-flop, because ASAP7's scan
flip-flop gives QN.

Bring-up sequence
-----------------

1. Release both resets and wait for ``STATE.READY``.
2. Write ``ANT_CFG[a]`` for each antenna with its delay, step sizes and alarm
   enable, and ``THRESHOLD``.
3. Start the transmit streams, then the receive streams. An antenna anchors at
   its first receive beat after its first transmit beat.
4. Write ``FLAGS`` with ones to clear the start-up history-miss flags once the
   history holds the delay.
5. After a transmit stream restarts, write ``REANCHOR`` for its antenna.

The anchor captures the transmit count in the cycle of the receive beat, and
counts a transmit beat of that same cycle. If an antenna's transmit beats
drift across its receive beats, for example two 16 and 17 cycle patterns of
different phase, an anchor taken later can land one beat away from an earlier
one, and the one-beat slack of the history is then used up on that side. Keep
each antenna's transmit beats at least two cycles away from its receive
beats, or check the delay after each re-anchor.

Power
-----

The static IR-drop limit of 3% per rail is the block's own. At the top the
drops of the top's grid and of the block add, so the top must share the 3% out
between the levels. The block's own drop, fed at its M9 straps, is reported by
the sign-off run, and the top's grid has the rest.
