Run 016: timing budget of the 1.1 GHz grade
===========================================

Release 1.2's layout was timed at a clk_core period of 909 ps before any RTL
or flow change of release 1.3, to find where the grade's margin has to come
from. Run ``budget12`` is the sign-off command under the grade's
configuration, ``signoff run signoff/tuba_tlc_1100mhz.toml --only
slack,sdc,clocks,constrained,exceptions``, on the build of run ``final12``
(the layout of release 1.2, byte for byte that of its release commit), with
the constraints of commit ``53d063a``, which derive the port budgets from the
period. It extracts its own parasitics, as every sign-off run does.

::

    FAIL  slack        38 of 39 items passed, 266 s
            fail setup/func/SS: -0.044108 ns (at least 0), lane_slice[0].u_mac_lane.accumulate_i[2]$_DFFE_PP_/QN
            to u_sequencer.total_i[32]$_DFFE_PP_/D; 200 of 18362 endpoints miss, by 2.731 ns in all
    PASS  constrained  19 of 19 items passed, 905 s
    PASS  clocks       16 of 16 items passed, 905 s
    PASS  exceptions   3 of 3 items passed, 905 s
    PASS  sdc          21 of 21 items passed, 905 s

The grade's port budgets (409.05 ps for TX, 590.85 ps for RX and cleaned
RX) pass the ``sdc`` check. Hold is unchanged at +12.7 ps (FF), and so are
the clock figures: mean arrival 233.5 ps at SS and 147.1 ps at FF, skew
34.4 ps, port skew 22.4 ps.

Failing endpoints by group
--------------------------

``scripts/failing_groups.py`` puts each setup row of the run's
``timing/func/SS/sta.tsv`` (18,688 rows, ports included) into the first group that its endpoint and
startpoint match. The last column counts the endpoints that meet the
period by less than 20 ps.

=============================================  =========  ====  ========  ========  ========
Group                                          Endpoints  Fail  Worst ps  TNS ps    0-20 ps
=============================================  =========  ====  ========  ========  ========
Lane sum, MAC lanes to the sequencer's total          77     6     -44.1    -215.1         1
Basis generator products                            2385   127     -38.7   -1581.9       101
Receive path                                        1036    18     -37.5    -275.6        12
MAC lanes, products and accumulation                2151    48     -33.9    -658.1        35
LMS write-back and register-file write ports        6655     1      -0.6      -0.6       487
Transmit intake                                     2408     0      +2.2       0.0         7
Sequencer, other                                    1214     0     +48.5       0.0         0
Register bank                                       1917     0    +343.2       0.0         0
SRAM paths                                           296     0    +529.6       0.0         0
Crossings, pclk and clk_core                         545     0    +720.6       0.0         0
=============================================  =========  ====  ========  ========  ========

The worst path of each failing group, timed again by
``scripts/group_paths.tcl`` in the router's timer on the run's SS
parasitics (its slack differs from sign-off's by up to 0.4 ps), with the
largest cell delays on it:

================  ========  =======================  ========================================
Group             Slack ps  Data                     Largest cell delays (ps)
================  ========  =======================  ========================================
Lane sum          -44.2     794.9 ps in 28 cells     FAx1 68.1, 39.2, 38.3, 37.9 (sum, carries)
Basis products    -39.4     803.9 ps in 20 cells     FAx1 80.6, 77.9, OA332x1 63.6, INVx2 54.6
Receive path      -37.6     792.6 ps in 24 cells     FAx1 67.5, OA211x2 48.5, AO331x1 44.3
MAC products      -34.0     818.5 ps in 27 cells     FAx1 75.8, 46.1, 41.3, 40.8 (16 x 6 product)
Register file     -1.0      727.1 ps in 24 cells     OR2x4 54.1, OA222x2 48.2, OA331x1 45.8
================  ========  =======================  ========================================

The worst basis path runs from ``u_basis.gain_stage4[4]`` to
``u_basis.u5_q_product[23]``, the receive path's from ``u_rx_path.power[7]``
to ``residual_power[31]`` of antenna 2 (its leaky average), the MAC
path from ``entry_i[3]`` to ``part_ii_low[21]`` of lane 2, and the register
file's from ``u_sequencer.select_copy[2].lms_copy[2]`` to a tap of bank 2.
Every failing path is register to register inside one unit, or from the
lanes to the sequencer. In the MAC lanes and the basis stages the launch and
capture flip-flops sit behind the same gate, so the clock tree cannot give
those paths anything. No port, SRAM or crossing path fails.

Budget
------

The netlist of release 1.2 was synthesized against 1000 ps. Synthesis sizes
its adder trees and carry networks by the clock, so the first change is the
period of synthesis and of the layout flow, 909 ps, which costs nothing in
function. Each group then takes its margin from these items, in this order:

=====  ===========================  ==========================================  ================
Item   Group                        Source of the margin                        Expected
=====  ===========================  ==========================================  ================
B1     all                          synthesis and timing repair at 909 ps       most of the
                                                                                10 to 40 ps
B2     Lane sum                     one pipeline stage in the sum over the      above +300 ps
                                    lanes, so that rounding moves to cycle 13
                                    and the carry to the RX path to cycle 14;
                                    one of the loop's three spare cycles
B3     Basis products               one pipeline stage in the longest products  above +100 ps
                                    of the generator, at no loop cost, since
                                    the staged sample waits several cycles
                                    before the window takes it
B4     MAC products                 B1 and SLVT on the 16 x 6 products; a       above +10 ps
                                    third multiplier stage (a second spare
                                    cycle) is held back until B1 and SLVT are
                                    seen at placement
B5     Receive path                 B1 and SLVT on the error squares and the    above +10 ps
                                    leaky average, which is a recurrence and
                                    keeps its cycle; the port-to-port latency
                                    stays at 2 cycles
B6     Register-file write ports    B1 and SLVT on the write-back cone; no      above +10 ps
                                    exception, the ports stay one-cycle paths
B7     Transmit intake              B1 and repair                               above +10 ps
B8     Clock tree                   gates at the centre of their sinks and      skew near 25 ps,
                                    gated branches brought earlier, for hold    fewer than 6,176
                                    buffers and paths between free and gated    hold buffers
                                    registers; mean arrival within 10 ps of
                                    233.5 ps (SS) and 147.1 ps (FF)
=====  ===========================  ==========================================  ================

Item B8 gives nothing to the groups that fail now, because their launch and
capture registers share a gate or a free branch. It moves the register-file
write ports the wrong way: their taps sit behind gates and are launched from
the sequencer's free-running select copies, so a gated branch that arrives
earlier takes setup margin from them. Their 487 endpoints within 20 ps are
watched at every placement for that reason.

The SLVT share is 5.6% of the cells against the 25% allowed, so B4 to B6
have room. Power at 909 ps is expected near 24.5 mW (22.66 mW with the
clock-driven part scaled by 1000/909, plus a few tenths of SLVT leakage);
the new stages add a few hundred flip-flops behind their units' gates.
