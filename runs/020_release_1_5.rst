Run 020: release 1.5, hold closure at its causes
=================================================

Release 1.4 carried 5,925 hold buffers, 5,067 of them on scan inputs. Three
causes were found in the flow. The chains were stitched by location before
the clock tree existed, so links crossed leaves and gates. The flow's
parasitics came from the router's own extraction, which gave hold slack up
to 8 ps better than sign-off's, and the fixed margins of 10 and 15 ps were
set to cover that. The kit's hold buffers were barred.

Cause of the hold difference
----------------------------

``make hold-difference`` times the routed layout as the flow does and
compares every endpoint with a sign-off run at FF. On the layout of the
release 1.4 flow with the folded RTL (run ``base``), the flow minus sign-off
was at most +3.8 ps at D pins, +7.3 ps at scan inputs and +10.7 ps at SRAM
inputs. With sign-off's own SPEF read into the flow, the largest difference
fell to 0.12 ps at registers and 0.85 ps at SRAM inputs, so the timers agree
and the parasitics differ. On one net the router's extraction gave 8.29 fF
of wire against 6.99 fF from OpenROAD's extraction with the kit's rules,
whatever its options. The flow now extracts the routed layouts with
OpenROAD.

.. list-table:: Flow minus sign-off hold slack at FF, endpoints under 40 ps at sign-off
   :header-rows: 1

   * - Layout and parasitics
     - D
     - SI
     - SRAM input
     - Port paths (raw)
   * - ``base``, router's extraction
     - +3.83
     - +7.25
     - +10.71
     - +1.33
   * - ``r1``, router's extraction
     - +3.41
     - +8.08
     - +8.75
     - +4.71
   * - ``r1``, OpenROAD's extraction
     - +0.07
     - +0.09
     - +0.84
     - +1.09

The ECO's register margin is 2 ps, the largest difference with OpenROAD's
extraction (0.85 ps) and 1 ps for the nets that the ECO routes again. Port
paths carry 5 ps in their minimum delays, the largest port difference seen
(5 ps on ``tx_tdata[60]`` in run 005, 4.7 ps on ``r1``).

Results
-------

.. list-table:: Release 1.4 against run ``r6`` (release 1.5 flow without the root stage)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ``r6``
   * - cell area
     - 8,273.9 um2
     - 7,823.1 um2
   * - hold buffers, all / scan inputs
     - 5,925 / 5,067
     - 646 / 79 (HB1 to HB4 590, BUFx2 and BUFx4 18)
   * - power at TT, 1.0 GHz / 909 ps
     - 23.13 / 24.735 mW
     - 22.79 / 24.36 mW
   * - setup at SS, 1.0 GHz / 909 ps; hold at FF
     - +111.5 / +40.0 ps; +13.8 ps
     - +105.9 / +44.8 ps; +7.9 ps
   * - clk_core mean arrival SS / FF
     - 239.5 / 148.0 ps
     - 219.0 / 137.7 ps
   * - scan chain wire (flop to flop)
     - 21,452 um (``base``)
     - about 20,700 um, 454 leaf crossings (1,213 before the reorder)

The HB cells give 297 to 396 ps of delay per um2 at FF against 200 for
BUFx2 (``make hold-cell-table``), with output slews under 20 ps.

Attempts that failed or were not kept: ``repair_timing -recover_power``
recovered no area and rebuilt 74 cones; ``set_opt_config -spend_slack``
changed nothing; the project's own downsizing without a slew bound left 189
slew misses and a global-route overflow, and with a bound of 120 ps it
recovered 30.1 um2. A root stage placed by the tool left one M4 edge over
capacity under an SRAM; placed at the root buffer it left none.

Open: the layout of commit ``1f1f5ff`` with the root stage has flow figures
only, and no sign-off, record, release run or fresh-clone check was made on
it.
