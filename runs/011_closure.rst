Clean rebuild and closure
=========================

The closure run ``clean1`` is ``make signoff SIGNOFF_FLAGS='-j 8 --record'``
in a fresh clone of commit ``9de042f`` with an empty ``build/`` and an empty
home folder. It rebuilt everything from the committed files (synthesis,
layout with the hold ECO, GDS, the hand-off views), ran the whole sign-off
with the committed configuration, which now judges the frozen outline as a
goal, and then the project's own scripts. ``runs/signoff.csv`` holds its
figures and no others. The sign-off run took 27.5 minutes on 8 cores, and
the whole target 41 minutes. It ended with these lines of the sign-off run
and of the target's summary:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 353 s
   PASS  frozen       6 of 6 items passed, 392 s
   PASS  bench        16 of 16 items passed, 696 s
   PASS  ir           2 of 2 items passed, 1189 s
   PASS  drc          3 of 3 items passed, 1562 s
   PASS  mutants      2 of 2 items passed, 1628 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS tuba_tlc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   signoff-run      passed   1652 s
   scan-sim         passed     18 s
   xprop-sim        passed     19 s
   slvt-share       passed      2 s
   port-slack-view  passed      9 s
   check-floorplan  passed     75 s
   views-check      passed     69 s
   liberty-slack    passed     83 s
   placement-table  passed      9 s
   worst-paths      passed    410 s
   SIGNOFF PASS tuba_tlc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   10 passed, 0 failed

After it, ``make views-check-fails worst-paths-fails`` in the same clone
saw both checks fail on their faulty inputs, as they must:

.. code-block:: text

   FAIL  pins: rx_tdata[5] missing from LEF
   FAIL  missing view: build/views_bad/no_model/tuba_tlc_FF.lib
   FAIL  hand-off constraints: build/views_bad/sdc_helper/sdc/tuba_tlc_func_SS.sdc still needs another file: sour
   FAIL  port slack: the first line of build/views_bad/slack_source/tuba_tlc_port_slack.txt names no database and
   the views check failed on every faulty view, as it must
   FAIL  worst paths: build/worst_paths/cut_signoff/timing/func/SS/sta.tsv line 22043: cannot parse the slack row
   FAIL  worst paths: build/worst_paths/cut_signoff/timing/func/SS/sta.tsv has no end row after line 22043, so it
   FAIL  worst paths: 2 failures at SS
   the worst path check failed on a sign-off table cut short, as it must

Reproduction
------------

The rebuild is exact up to routing. Its synthesized netlist and
``10_route.def`` are byte for byte the same as those of commit ``3e052cc``,
the layout that ``full2`` (run 008) signed off, and a layout rebuilt from a
second fresh clone of ``a7171d4`` gave the same ``final.def`` as ``3e052cc``
too. The only inputs that changed the result since are the ones made on
purpose: the ECO stage (run 009) adds 2,450 hold buffers and resizes 133
cells after routing, so ``final.def`` now differs from that of ``3e052cc``
by the ECO alone, and sign-off's ``frozen`` check, which compares the final
layout with ``10_route.def``, finds the ports, logic, clock tree, pins and
outline unchanged.

The one unpinned output was the GDS, whose library header carried the time
of writing, so that two builds from the same DEF differed in byte 18. It is
now written without a timestamp, and two writes from the same DEF give the
same file. The layout of ``clean1`` is byte for byte the layout that a
``make gds`` in the working checkout gave from the same commit, GDS included.

.. list-table:: Figures of ``full2`` and ``clean1``
   :header-rows: 1

   * - Figure
     - ``full2`` (run 008)
     - ``clean1``
   * - setup, func, SS / TT / FF (ps)
     - +45.2 / +143.6 / +182.3
     - +45.4 / +143.7 / +182.4
   * - hold, func, SS / TT / FF (ps)
     - +25.3 / +14.9 / +8.7
     - +33.9 / +21.9 / +14.5
   * - setup, shift, SS (ps)
     - +826.1
     - +827.3
   * - hold endpoints under 15 ps at FF (sign-off's table)
     - 1,849 (27 under 10 ps)
     - 64, all scan inputs at 14.5 ps or more
   * - clock latency, skew, port skew (ps)
     - 230.3, 17.9, 7.7
     - 230.3, 17.8, 7.8
   * - cells placed, cell area, utilization
     - 52,100, 7,816 um2, 53.7%
     - 54,550, 7,999 um2, 54.6%
   * - wire length, vias
     - 317,330 um, 550,073
     - 318,567 um, 559,774
   * - power on the workload (TT)
     - 38.55 mW
     - 38.69 mW
   * - static IR drop, VDD / VSS
     - 0.27% / 0.24%
     - 0.27% / 0.24%
   * - die area (goal at most 21,018 um2)
     - 21,017 um2
     - 21,017 um2
   * - mutants, default draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``clean1``
   * - clock
     - 1.0 GHz at SS, hold at FF
     - setup +45.4 ps, hold +14.5 ps
   * - scan shift
     - 100 MHz
     - setup +827.3 ps, hold +14.5 ps
   * - outline
     - 4:3 die of 167.40 x 125.55 um, at most 21,018 um2
     - 21,017 um2, starting utilization 51.78%
   * - signal layers
     - M2 to M7
     - no signal wire above M7
   * - SLVT share
     - at most 25% of cells
     - 11.2% (6,096 of 54,550)
   * - static IR drop
     - at most 3% per rail
     - 0.27% (1.92 mV)
   * - latency, throughput, loop
     - 4 cycles, 245.76 Msps, 16 cycles
     - 2 cycles, 250 Msps, 16 cycles
   * - cells
     - at most 100,000 (the locked ceiling)
     - 46,768 synthesized, 54,550 placed

Register-file port slack
------------------------

The port-slack view (``build/views/tuba_tlc_port_slack.txt``) was written by
``make signoff`` after the sign-off run, from the signed-off database
``build/flow/final.odb`` with the sign-off run's own extracted parasitics
(``build/signoff/tuba_tlc/parasitics/SS.spef``), as its first line says.
Every port is met.

.. code-block:: text

   Register file port slack from build/flow/final.odb
   worst setup slack at the slow corner (SS), functio
   Port                   Kind  Slack (ps)  Paths
   lms_tap[31:0]          read       344.5  bank 0 ta
   lms_entry[23:0]        read       149.4  bank 0 en
   mac_tap[31:0]          read       448.0  into MAC
   mac_entry[23:0]        read       459.8  into MAC
   lms_tap[63:32]         read       324.7  bank 1 ta
   lms_entry[47:24]       read       132.7  bank 1 en
   mac_tap[63:32]         read       484.2  into MAC
   mac_entry[47:24]       read       434.8  into MAC
   lms_tap[95:64]         read       289.6  bank 2 ta
   lms_entry[71:48]       read       102.1  bank 2 en
   mac_tap[95:64]         read       489.8  into MAC
   mac_entry[71:48]       read       460.8  into MAC
   lms_new_tap[31:0]      write       97.9  into bank
   lms_new_tap[63:32]     write       96.7  into bank
   lms_new_tap[95:64]     write      102.1  into bank
   staged_u3 insert       write      298.4  into u3 e
   staged_u5 insert       write      298.8  into u5'
   Sign-off slack at the same endpoints, from build/s
   Port                   Kind  Slack (ps) Sign-off (
   lms_entry[71:48]       read       102.1         10
   lms_new_tap[63:32]     write       96.7          9

The table's worst write endpoint equals sign-off's within 0.1 ps. At the
worst read endpoint the table is 5.2 ps below sign-off, on the same
parasitics. The difference is in the timers, not the wires: the router's
timer gives its worst path into ``tap[6]`` (through an XOR2 and an OA331x2)
about 4.5 ps more delay than OpenROAD does, and sign-off's worst path to that
register starts at another entry.

Worst paths
-----------

``make worst-paths`` took the worst path of each group from sign-off's own
slack tables (``timing/func/SS`` and ``FF``) and timed each again on that
run's database and parasitics. Every own slack equals sign-off's within
0.1 ps. Where sign-off's table keeps another start for the endpoint (SRAM
read, register-file read), the row comes from an own search. The largest
stage is the cell or net with the most delay on the path.

.. list-table:: Setup at SS, functional mode
   :header-rows: 1

   * - Group
     - Start
     - End
     - Slack (ps)
     - Largest stage
   * - register to register, clk_core
     - ``lane_slice[1].u_mac_lane.entry_i[8]``
     - ``part_ii_high[20]``
     - 45.4
     - OR2x2 ``_4207_`` 62.4 ps, of 887 ps in 28 cells
   * - register to register, pclk
     - ``u_apb_regs.threshold[3]``
     - ``u_apb_regs.alarm``
     - 8,815.3 (own search)
     - launch flip-flop, 78.1 ps
   * - register-file read
     - ``bank_slice[2]...entry[21]``
     - ``lane_slice[2].u_mac_lane.entry_q[9]``
     - 611.9 (own search)
     - launch flip-flop, 88.6 ps
   * - register-file write
     - ``u_sequencer.select_copy[1].lms_copy[10]``
     - ``bank_slice[1]...tap[22]``
     - 96.6
     - launch flip-flop, 98.2 ps, of 839 ps in 25 cells
   * - SRAM read
     - ``u_history_3.u_ram/rd_out[11]``
     - ``u_tx_intake.pick_word[11]``
     - 529.6 (own search)
     - SRAM clock to output, 239.8 ps
   * - SRAM inputs
     - ``u_tx_intake.write_data[2][1]``
     - ``u_history_2.u_ram/wd_in[1]``
     - 581.6
     - launch flip-flop, 143.0 ps
   * - TX in
     - ``tx_tdata[43]``
     - ``u_tx_intake.port_data[43]``
     - 322.5
     - input buffer, 31.9 ps
   * - RX in
     - ``rx_tuser[1]``
     - ``u_rx_path.port_decoded[1]``
     - 75.6
     - INVx2 ``rebuffer3287``, 41.1 ps
   * - cleaned RX out
     - ``u_rx_path.clean_tvalid``
     - ``clean_tvalid``
     - 155.3
     - launch flip-flop, 72.0 ps
   * - APB in
     - ``apb_paddr[3]``
     - ``u_apb_regs.antenna_config[54]``
     - 5,174.7
     - INVx1 ``rebuffer1475``, 80.4 ps
   * - APB out, alarm
     - ``u_apb_regs.prdata[3]``, ``alarm``
     - ``apb_prdata[3]``, ``alarm``
     - 5,802.8, 5,812.8
     - launch flip-flop, 68.8 and 88.8 ps
   * - configuration crossing
     - ``u_cdc_config.held_word[78]``
     - ``receive_word[78]``
     - 827.3 (of the 1 ns bound)
     - launch flip-flop, 66.3 ps
   * - status crossing
     - ``u_cdc_status.held_word[13]``
     - ``receive_word[13]``
     - 850.7
     - launch flip-flop, 80.7 ps
   * - reset pins
     - ``rst_core_n``
     - ``u_sync_core.stage_second/RESETN``
     - 861.1
     - BUFx2 ``load_slew3045``, 31.1 ps
   * - scan links
     - ``u_tx_intake.locate_distance[0]``
     - ``transmit_count_last[3][1]/SI``
     - 507.8
     - launch flip-flop, 120.5 ps

.. list-table:: Hold at FF, functional mode
   :header-rows: 1

   * - Group
     - Start
     - End
     - Slack (ps)
   * - scan links (the five worst endpoints)
     - ``u_tx_intake.memory_address[3][6]`` and others
     - ``u_tx_intake.memory_address[2][2]/SI`` and others
     - 14.5 to 14.7
   * - register to register, clk_core and pclk
     - ``u_sync_bank_core.stage_first``, ``u_sync_core_pclk.stage_first``
     - their second stages
     - 16.6, 16.3
   * - APB in, RX in, TX in
     - ``apb_pwdata[14]``, ``rx_tvalid``, ``tx_tdata[14]``
     - ``threshold[14]``, ``port_valid``, ``port_data[14]``
     - 17.3, 19.0, 19.1
   * - SRAM inputs
     - ``u_tx_intake.write_data[1][61]``
     - ``u_history_1.u_ram/wd_in[61]``
     - 19.3
   * - register-file read and write
     - ``bank_slice[0]...tap[5]``, ``select_copy[1].lms_copy[6]``
     - ``lane_slice[0].u_mac_lane.tap_i[5]``, ``bank_slice[1]...entry[9]``
     - 27.7, 27.8
   * - cleaned RX out, APB out, alarm
     - output registers
     - ports
     - 46.9, 52.7, 59.9
   * - SRAM read
     - ``u_history_1.u_ram/rd_out[44]``
     - ``u_tx_intake.basis_word[44]``
     - 196.3 (own search)

On the hold paths the launch flip-flop's clock to output (28 to 44 ps) holds
most of the delay. The crossings and reset pins have no hold check.

The worst setup endpoints are the MAC lanes' partial products and the basis
generator's products, all within 14 ps of each other. What would be tried next
on the worst three:

1. ``entry_i[8]`` to ``part_ii_high[20]`` in MAC lane 1 (+45.4 ps) is the
   lane's 16 x 6 partial product. Its sum ripples through 11 full-adder carry
   arcs, 887 ps in 28 cells with 4 ps in nets, so placement has nothing left
   to give. Ten of the arcs are LVT cells holding 375 ps. A setup repair after
   routing with a margin above this path would swap and size that chain, with
   the SLVT share at 11.7% against 25%. Useful skew is next, since the
   operand registers have at least 445 ps on their inputs.
2. ``x1_q[2]`` to ``x1_cross[30]`` in the basis generator (+47.7 ps) is the
   one-cycle 16 x 16 product, already mostly SLVT. Launch and capture hang on
   different third-level branches of the tree, so the launch arrives 40.7 ps
   after the capture with the derates, and pessimism removal returns only
   9.2 ps. Clocking ``x1_i`` and ``x1_q`` earlier (747 ps on their inputs)
   would help all three products that they feed.
3. ``entry_i[3]`` to ``part_ii_low[21]`` in MAC lane 1 (+48.0 ps) is the low
   half of the same product, with 9 LVT arcs holding 318 ps. Because the 30
   worst endpoints lie within 14 ps, mending single paths hardly moves the
   worst slack. A block-wide setup repair after routing with a margin near
   80 ps, followed by FF hold and the SLVT check, would be tried next.

Hold at FF
----------

Run 009 has the ECO stage and its figures. On sign-off's own tables, the
endpoints under 15 ps of hold slack at FF fell from 1,849 (``full2``, 27 of
them under 10 ps) to 64 (``clean1``), all scan inputs between 14.5 and 15.0
ps, for 2,450 buffers and 133 resized cells (2.3% more cell area by
sign-off's count). The remaining 64 sit just under 15 ps because sign-off's
extraction differs slightly from the flow's, on which the ECO repaired to
15 ps.

Placement guide
---------------

The placement table (specification, Floorplan) marks bank 0 as away from its
lanes, because MAC lane 2, split in three parts, lies nearer it by centroid
than its own MAC lane 0, whose box it touches. A region that held MAC lane
2's 3,046 cells beside bank 2 during global placement was tried at two sizes,
judged at placement with estimated parasitics and ideal clocks:

.. list-table:: Placement guide for MAC lane 2 (ps)
   :header-rows: 1

   * - Figure
     - No guide
     - Region 60 18 84 60 um
     - Region 62 24 82 62 um
   * - setup WNS at placement
     - +27.6
     - -23.3
     - +14.1
   * - bank 0 to MAC lane 0, centroids
     - 34.7 um
     - 19.3 um
     - 31.8 um
   * - worst register-file read port
     - 118.7
     - 80.6
     - 62.7
   * - worst register-file write port
     - 100.4
     - 58.1
     - 40.2

The placer takes a region as a fence, so every other cell had to fit around
it, and the worst paths moved into the basis generator. The guide was not
adopted and nothing of it was committed. The MAC read ports are registered in
the lanes and keep over 400 ps with or without it. The ports that limit the
register file are on the LMS write-back loop, and the guide made that loop
worse.

Not run or not checked
----------------------

- The whole sign-off reads the SRAMs' typical views, so SRAM paths, power and
  drop stay estimates.
- The partial-estimate mutant of the ``--seed 2`` draw still survives
  (run 010). It is listed with its argument, not proved.
- Power is reported at TT only.
