ECO stage and hold margin at the fast corner
============================================

The whole sign-off run ``full2`` (run 008) passed with a hold slack of only
+8.7 ps at FF, after the 8 ps hold uncertainty of the constraints. The flow
repairs hold to a 10 ps margin at the clock tree and global route stages,
on estimated wires, and the routed layout then ends a few picoseconds
either side of that margin at many endpoints. A margin of 15 ps at those
stages had cost about 2,000 more buffers for 1 ps (run 005), so the margin
is now given after routing, on extracted wires, by a new stage.

The ECO stage
-------------

``flow/eco.tcl`` runs as make stage ``11_eco`` between ``10_route`` and
``final``, and ``flow/finish.tcl`` now reads ``11_eco.odb``. The stage reads
the routed database with both corners and the layout constraints, extracts
the wires with the kit's rules and reads the SPEF for each corner. It then
repairs setup at the flow's setup margin and hold at ``eco_hold_margin`` in
``flow/settings.tcl``. Each repair runs only if its margin is missed.

New and resized cells are legalized with every other placed cell locked.
The wires of every net whose pins changed or moved are removed, and an
incremental global route and a detailed route connect them again. The stage
saves ``11_eco.odb`` and ``11_eco.def``, extracts the result, and writes
``eco_before.txt``, ``eco.txt`` and ``eco_compare.txt`` to the reports
folder. The last holds the before-and-after figures and every endpoint
under the hold margin, with its kind, its slack before and after, and its
startpoint.

When both margins are met, nothing is repaired. With ``eco_hold_margin``
set to 8 ps, below every endpoint, the stage (run ``eco8``, commit
``dc5209f``) counted no changed cell and no rerouted net, and its
``11_eco.def`` was byte for byte the same as ``10_route.def``.

Hold endpoints within 15 ps at FF
---------------------------------

The stage's first timing of the routed layout (run ``eco15``, commit
``271cb82``, the flow's extraction) found 1,625 endpoints under 15 ps of
hold slack at the fast corner. The kind of an endpoint is taken from its
pin and its startpoint.

.. list-table::
   :header-rows: 1

   * - Kind
     - Endpoints
     - Worst before (ps)
     - Worst of these after (ps)
   * - Scan input (SI of a scan flip-flop)
     - 1,601
     - 8.52
     - 20.57
   * - Port to register
     - 22
     - 9.34
     - 18.45
   * - Short register-to-register path
     - 2
     - 14.42
     - 24.46
   * - SRAM input
     - 0
     -
     -

The scan inputs are spread over the whole block: 444 in ``u_regfile``, 223
in ``u_basis``, 218 in ``u_tx_intake``, 212 in ``u_cdc_status``, 184 in
``u_sequencer``, 127 in ``u_apb_regs``, 90 in ``u_rx_path``, 69 in the MAC
and LMS lanes and 34 in ``u_cdc_config``. The worst of them is a direct
wire from the QN of the previous flip-flop in its chain. The worst five
were:

.. code-block:: text

   scan_input   8.52  u_regfile.bank_slice[2].antenna_slice[1].group_slice[0].entry[14]$_SDFFE_PP0P_/SI
   scan_input   8.91  u_regfile.bank_slice[2].antenna_slice[1].group_slice[3].entry[2]$_SDFFE_PP0P_/SI
   scan_input   9.12  u_regfile.bank_slice[1].antenna_slice[3].group_slice[1].tap[19]$_SDFFE_PP0P_/SI
   scan_input   9.44  u_regfile.bank_slice[2].antenna_slice[2].group_slice[3].tap[19]$_SDFFE_PP0P_/SI
   scan_input   9.58  u_regfile.bank_slice[1].antenna_slice[3].group_slice[2].tap[22]$_SDFFE_PP0P_/SI

The port paths run from 14 bits of ``apb_pwdata`` into
``u_apb_regs.threshold`` (worst bit 16, 9.34 ps), from ``rx_tdata[31:25]``
into ``u_rx_path.port_data`` (worst 12.58 ps), and from ``rx_tvalid`` into
``u_rx_path.port_valid`` (14.70 ps). The two register paths end at
``u_basis.entry_u3_i_stage6[10]`` and ``u_basis.entry_u3_i_stage7[8]``. No
SRAM input was within 15 ps, and no removal check of the reset
synchronizers either (18.0 ps at best).

Choice of the margin
--------------------

The same script, with only ``eco_hold_margin`` changed, was run on the same
routed database for three margins, in a scratch folder for 12 and 20 ps
(runs ``eco12`` and ``eco20``) and in ``make gds`` for 15 ps (run
``eco15``). All figures are the stage's own, on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Margin
     - Endpoints under it before
     - Hold at FF after (ps)
     - Buffers added
     - Cells resized
     - Design area (um2)
     - Setup at SS after (ps)
   * - none (routed layout)
     -
     - 8.52
     -
     -
     - 10,717
     - 39.50
   * - 12 ps (``eco12``)
     - 351
     - 11.87
     - 1,215
     - 43
     - 10,807
     - 39.55
   * - 15 ps (``eco15``)
     - 1,625
     - 15.00
     - 2,450
     - 133
     - 10,900
     - 39.73
   * - 20 ps (``eco20``)
     - 5,022
     - 19.85
     - 5,701
     - 454
     - 11,174
     - 39.69

Every run routed without a violation and cost no setup slack. The cost
climbs steeply with the margin, because the repair of the earlier stages
left many endpoints just above its own 10 ps. 15 ps was kept: it gives the thin endpoints
6.5 ps more for 1.7% more area, where 20 ps takes 4.3% and 11% more cells.

Results
-------

``make gds LAYOUT_CORES=7-14`` on commit ``271cb82`` ran the ECO stage in
23 s, of which the detailed route took 3.6 s. Its report reads:

.. code-block:: text

   figure                   before      after
   setup_slow_ps             39.50      39.73
   hold_fast_ps               8.52      15.00
   hold_under_margin          1625          0
   cells_added                   -       2450
   cells_resized                 -        133
   cells_removed                 -          0
   cells_moved                   -          1
   nets_rerouted                 -       5166
   route_violations              -          0
   antenna_violations            -          0

The router went from 88 to 15 to 0 violations in its passes on the touched
nets. The one moved cell is ``hold5142``, an earlier hold buffer at the core's
left edge, which was resized from BUFx2 to BUFx4 and
shifted two sites. The finishing stage then gave a flow drop of 1.94% on
VDD and 1.85% on VSS, as before.

Sign-off's ``slack``, ``electrical`` and ``clocks`` groups were run on the
final layout of the ECO (``signoff run signoff/tuba_tlc.toml --only
slack,electrical,clocks -j 8 --out build/sig_timing``) and passed, 68 of 68
items, in 17 minutes. Its worst hold at FF is 14.5 ps, at
``u_tx_intake.memory_address[2][2]$_SDFFE_PP0P_/SI``. Sign-off extracts
the wires afresh, and its figure is 0.5 ps under the flow's 15.00 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold at FF, func, sign-off (ps)
     - +8.7 (``full2``)
     - +14.5 (``sig_timing``)
   * - Hold at TT / SS, func, sign-off (ps)
     - +14.9 / +25.3 (``full2``)
     - +21.9 / +33.9 (``sig_timing``)
   * - Setup at SS, func, sign-off (ps)
     - +45.2 (``full2``)
     - +45.4 (``sig_timing``)
   * - Hold at FF, flow's extraction (ps)
     - +8.52 (``eco15`` before)
     - +15.00 (``eco15`` after)
   * - Setup at SS, flow's extraction (ps)
     - +39.50 (``eco15`` before)
     - +39.73 (``eco15`` after)
   * - Endpoints under 15 ps at FF, flow's extraction
     - 1,625
     - 0
   * - Cells added, resized
     -
     - 2,450 buffers, 133 resized (``eco15``)
   * - Router violations after the ECO
     -
     - 0 (``eco15``)
   * - Cells placed, design area
     - 52,100, 10,717 um2
     - 54,550, 10,900 um2 (``eco15``)
   * - Clock latency, skew, port skew (ps)
     - 230, 17.9, 7.7 (``full2``)
     - 230, 17.8, 7.8 (``sig_timing``)

What the ECO changed
--------------------

``signoff/tuba_tlc.toml`` now has a ``[frozen]`` table that compares the
final layout with ``build/flow/10_route.def``, the routed layout before the
ECO. It keeps ports, logic, clock tree, pins, pin order and outline. The
run ``signoff run signoff/tuba_tlc.toml --only frozen -j 4 --out
build/sig_frozen`` passed all six in 3 min 6 s, with 2,450 cells added, 133
resized, 0 removed, 1 moved and 5,147 nets rerouted. A first run with
placement in the keep list failed on the shifted ``hold5142``:

.. code-block:: text

   fail placement: 1 changes: hold5142 (was 2.862 39.69 MX, is 2.754 39.69 MX)

Placement was then left out of the list, because any resized cell can
shift to fit its new width.

Run times and notes
-------------------

``flow/settings.tcl`` is an input of every layout stage, so the first
``make gds`` after the new setting ran every stage from the floorplan in
3 min 19 s. Synthesis did not run. ``10_route.odb`` and ``10_route.def``
came out byte for byte the same as before, so no stage before the ECO
changed. Later ``make gds`` runs redid only the ECO stage (30 s).
``sig_timing`` spent 17 minutes on the clocks group while another sign-off
run shared the machine.

These were not checked on the ECO'd layout: sign-off's ``drc``, ``lvs``,
``routing``, ``ir`` and the other groups outside the two runs above, the
scan and four-state simulations of its netlist, and the hand-off views,
which ``make views`` has not rebuilt. How many endpoints are under 15 ps
by sign-off's extraction was not counted. The router never stopped for a
pin without an access point in these runs, so the stage has no second
route for that case. Repair left one endpoint under the margin at 12 ps
and two at 20 ps (11.87 and 19.85 ps at worst), none at 15 ps.
