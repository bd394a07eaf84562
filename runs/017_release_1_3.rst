Run 017: release 1.3, the 1.1 GHz speed grade
==============================================

Release 1.3 is a new layout of release 1.2's function in the same outline
and with the same pins, closed at a clk_core period of 909 ps and signed off
under two configurations: ``signoff/tuba_tlc.toml`` at the specification's
1.0 GHz and ``signoff/tuba_tlc_1100mhz.toml`` at the 1.1 GHz grade. It
follows the budget of run 016.

Sequence
--------

Synthesis and the layout flow take the clk_core period from
``LAYOUT_PERIOD_PS`` (909). On release 1.2's RTL that alone gave +27.7 ps of
setup at SS after the clock tree, on placement estimates (commit
``cd1b2a1``), so budget item B1 covered every group but the lane sum.

The lane sum took a second cycle (commit ``5fe6fad``, budget item B2). Its
group went from -44.1 ps on release 1.2's layout at 909 ps (run 016) to
+86.3 ps in run ``g1100`` and +97.2 ps in run ``r1100``. The estimate is in
place one cycle later, at the end of cycle 14, which leaves two of the
loop's cycles spare, and the port-to-port latency stays at 2 cycles. With
it the placement stage gave +7.5 ps with ideal clocks at 909 ps and the
clock-tree stage +26.9 ps, so the RTL of release 1.3 was frozen there. The
basis stage (B3) and a third MAC multiplier stage (B4) were not needed and
were not added; the basis products' group ends at +40.0 ps and the MAC
products' at +40.6 ps at 909 ps.

The first layout of that RTL (runs ``g1000`` and ``g1100``) passed every check of the 1.0 GHz configuration but the record,
and showed that six of the twelve locked runs fail under the grade's
configuration (see The grade's bench below), on the layout of commit
``5fe6fad``. It still had 6,275 hold
buffers against release 1.2's 6,176, a skew of 25.0 ps and a port skew of
13.4 ps.

The clock-tree stage then took three changes (commits ``901e79d``,
``6262b5a`` and ``cf6e0a6``, budget item B8), each judged on the routed
layout after the hold ECO:

- Each SRAM gate stands beside the tree buffer whose input net it taps,
  outside the channel's fence, and gate and pin buffer are sized to put the
  macro pin nearest its channel flip-flops. Placed at the pin, the gate had
  hung 45 to 95 um of wire on the tapped tree net after the tree was
  balanced. The pins went from 22.4 to 34.7 ps ahead of their channel
  flip-flops at SS to within 3.5 ps.
- Leaf buffers whose registers arrive more than 5 ps from their clock's mean
  are sized toward it, within a 40 ps slew aim; the register spread at SS
  fell from 21.4 to 18.4 ps.
- The 69 unit clock gates that stood more than 5 um from the centre of
  their registers move there before the tree is built. The hold repairs
  then added 5,925 buffers, against 6,412 without the move.

Tries that did not pay and were not kept: a tree skew bound of 15 ps (the
mean arrival rose by about 28 ps at the tree stage), clusters of 32 sinks
(the FF mean fell to 127.5 ps), other cluster diameters (within the spread
of the runs), a 3 ps leaf tolerance (one gcell edge over capacity at global
route), a 45 ps leaf slew aim (+21.4 ps of setup) and a 10 um gate
threshold (+26.4 ps). Settings that differ only slightly moved setup by up
to 20 ps and the hold buffers by up to 600 between runs, so the gains of
the last two changes lie partly inside that spread.

Runs ``r1000`` and ``r1100`` are the sign-off command under each
configuration on the layout of commit ``cf6e0a6`` (which the later commits
up to the release leave unchanged), with ``--record``. Run ``r1000`` gave
SIGNOFF PASS with 29 checks. Run ``r1100`` gave SIGNOFF OPEN: 25 checks
passed, and bench, coverage, mutants and gatesim failed only on the items
that ``signoff/pending`` lists.

::

    SIGNOFF PASS tuba_tlc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tuba_tlc_1100mhz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
        not applicable: antenna, rebuilt, levels, faults, record

The grade's bench
-----------------

Under the grade's configuration the sign-off command runs the locked bench
at ``+period_ns=0.909``. Six runs fail there (``bank_reset``, ``config``,
``handshake_reset``, ``pairing``, ``silence``, ``test_mode``), always on
cleaned beats or status reads just after a configuration set or a reset
crosses between pclk and clk_core, and they fail the same way on the
synthesized and the routed netlist. The locked vectors were written with a
clk_core period of 1.0 ns, which fixes each crossing's apply point for ten
clk_core cycles to a pclk cycle. At 909 ps a pclk cycle spans eleven, so
a set or a reset reaches the core on another beat than the vectors expect.
The other six runs, the workload among them, pass, and all twelve pass at
1.0 ns on the same RTL. Coverage and mutants need a passing bench and stop
at the first failing run.

The vectors are locked and are not edited. ``model/gen_vectors.py
--core-period 0.909`` writes vectors for the grade's period (the default of
1.0 ns still gives the locked files byte for byte), and ``make grade-bench``
runs the locked testbench on the RTL at ``+period_ns=0.909`` on them: 12 of
12 runs pass. The testbench's 1 ps precision rounds the half period to
455 ps, so clk_core runs at 910 ps there and in the sign-off runs, and the
generator rounds the same way. ``make grade-bench-fails`` runs ``config`` on
the locked vectors at the same period, and it fails. The fourteen items stay
open under the grade's configuration in ``signoff/pending``; the grade's
vectors would have to enter the lock for them to close.

Before and after
----------------

Release 1.2 is its layout rebuilt from its release commit ``1928e64`` under
``build/release12`` (byte for byte that of run ``final12``), with run
``groups12`` (``--only slack,clocks``) for its timing by group and run
``size12`` (``--only size``) for its logic-cell count. Release 1.3
is runs ``r1000`` and ``r1100``. Power comes from the sign-off power report
on the workload at TT; hold buffers and spare cells are counted in the final
DEF, and the SLVT share with ``make slvt-share`` (spare cells left out).

=============================================  ==============  ==============  ==============
Figure                                         1.2 at 1.0 GHz  1.3 at 1.0 GHz  1.3 at 909 ps
=============================================  ==============  ==============  ==============
setup at SS, func (ps)                         +46.9           +111.6          +40.0
setup TNS at SS, func (ps)                     0               0               0
hold at FF, func (ps)                          +12.7           +13.8           +13.8
scan shift setup at SS / hold at FF (ps)       +830.7 / +12.7  +833.7 / +13.8  +742.7 / +13.8
power on the workload at TT (mW)               22.66           23.13           24.75
  macro (of which 6.00 fixed)                  7.85            7.85            7.99
  clock tree                                   2.48            2.56            2.81
  sequential                                   5.61            5.85            6.42
  combinational                                6.72            6.86            7.53
  internal / switching / leakage               9.78 / 6.28     10.18 / 6.31    11.18 / 6.93
                                               / 0.61          / 0.64          / 0.64
synthesized cells (synth_cells)                45,941          47,891          47,891
  of which logic cells (logic_cells)           45,797          47,685          47,685
placed cells (spares included)                 55,487          56,908          56,908
cell area (um2)                                8,110.9         8,273.9         8,273.9
SLVT share of the function cells               5.6%            12.2%           12.2%
hold buffers                                   6,176           5,925           5,925
spare cells                                    728 in 56       780 in 60       780 in 60
                                               groups          groups          groups
clock skew / port skew (ps)                    34.4 / 22.4     23.4 / 14.8     23.4 / 14.8
clk_core mean arrival at SS / FF (ps)          233.5 / 147.1   239.5 / 148.0   239.5 / 148.0
SRAM pin against channel flip-flops, SS (ps)   -10.5 to -1.2   -3.9 to +2.0    -3.9 to +2.0
SRAM pin against channel flip-flops, FF (ps)   -9.2 to -4.8    -6.7 to -2.6    -6.7 to -2.6
static IR drop                                 0.19%           0.18%           0.20%
worst register-file read / write port (ps)     +96.9 / +90.0   +177.8 / +177.8 +86.8 / +86.8
=============================================  ==============  ==============  ==============

The sign-off command reports one power figure at TT for each configuration,
so both columns of release 1.3 come from the same layout at each period.
The power rose by 0.47 mW at 1.0 GHz with the 1,421 more placed cells that
synthesis and repair at 909 ps give, and by 1.62 mW more at 909 ps, all of
it internal and switching power, which follow the clock. The SRAM pin columns come from the ``sram_clock``
lines of the flow's final stage report, and the port columns from the
port-slack tables of each grade on the sign-off run's parasitics. The spare
cells follow the same rule as in release 1.2 (one group in each tile whose
logic covers at least a quarter of it), which finds 60 tiles on the larger
netlist. The mean arrival is within 10 ps of release 1.2's at both corners
(6.0 and 0.9 ps above it).

Setup and hold by group
-----------------------

``make timing-groups`` groups every endpoint of a run's functional mode by
unit (worst slack in ps; no endpoint fails in any column, so every TNS is
0):

============================================  ======  ======  ======  ======  ======
Group                                         setup   setup   setup   hold    hold
                                              1.2,    1.3,    1.3,    1.2,    1.3
                                              1.0     1.0     909     FF      FF
                                              GHz     GHz     ps
============================================  ======  ======  ======  ======  ======
Lane sum, MAC lanes to the sequencer's sums   +46.9   +188.2  +97.2   +21.2   +20.2
Basis generator products                      +52.3   +131.0  +40.0   +14.4   +14.3
Receive path                                  +53.5   +111.6  +53.3   +14.3   +14.3
MAC lanes: products and accumulation          +57.1   +131.6  +40.6   +14.3   +14.0
LMS write-back and register-file write ports  +90.4   +177.2  +86.2   +14.4   +14.2
Transmit intake                               +93.2   +157.7  +66.7   +12.7   +14.4
Sequencer, other                              +139.5  +251.1  +160.1  +14.8   +14.4
Register bank and crossings' pclk side        +434.2  +444.2  +353.2  +14.5   +13.8
SRAM paths                                    +620.6  +620.3  +529.3  +13.2   +16.7
Crossings, pclk and clk_core                  +811.6  +807.5  +716.5  +14.1   +14.6
Other                                         +867.9  +867.1  +776.1  +16.3   +16.1
============================================  ======  ======  ======  ======  ======

Hold at FF is the same in both configurations, because the fast corner's
hold check does not depend on the period. The receive path's cycle-1 logic,
which can take no stage, keeps +53.3 ps at 909 ps.

Port slack
----------

``make port-slack-view`` times the routed database at each grade's period on
that grade's sign-off parasitics. Every port is met at both grades:

=====================  =====  ===========  ===========
Port                   Kind   1.0 GHz      909 ps
=====================  =====  ===========  ===========
lms_tap[31:0]          read   +367.2       +276.2
lms_entry[23:0]        read   +198.4       +107.4
mac_tap[31:0]          read   +465.8       +374.8
mac_entry[23:0]        read   +406.7       +315.7
lms_tap[63:32]         read   +366.0       +275.0
lms_entry[47:24]       read   +194.5       +103.5
mac_tap[63:32]         read   +438.9       +347.9
mac_entry[47:24]       read   +449.5       +358.5
lms_tap[95:64]         read   +334.2       +243.2
lms_entry[71:48]       read   +177.8       +86.8
mac_tap[95:64]         read   +476.0       +385.0
mac_entry[71:48]       read   +434.4       +343.4
lms_new_tap[31:0]      write  +179.5       +88.5
lms_new_tap[63:32]     write  +186.1       +95.1
lms_new_tap[95:64]     write  +177.8       +86.8
staged_u3 insert       write  +416.0       +325.0
staged_u5 insert       write  +409.9       +318.9
=====================  =====  ===========  ===========

The worst port at both grades is the path from an entry of bank 2 through
LMS lane 2 into a tap of the same bank; sign-off's own table gives it
+184.8 ps and +93.8 ps.

The project's own steps
-----------------------

Every own step of ``make signoff`` ran on the same build with
``build/signoff/tuba_tlc`` and ``build/signoff/tuba_tlc_1100mhz`` pointing
at runs ``r1000`` and ``r1100``: ``grade-bench`` (12 of 12 runs at 909 ps
on the grade's vectors), ``grade-bench-fails``, ``scan-sim``, ``xprop-sim``,
``slvt-share`` (12.2%), ``port-slack-view``, ``views-check``,
``liberty-slack`` of both grades, ``placement-table``, ``worst-paths``,
``views-compare`` and ``views-compare-fails`` passed. ``check-floorplan``
failed once: the hold repair had put a chain of two buffers on the scan
input of a channel flip-flop of SRAM 0, and the check counted only the last
repeater before an interface cell as serving it. The check now follows the
chain (commit ``b222a9b``) and passes; it still fails on its deliberately
wrong settings.

``make views-compare`` gave:

::

    tuba_tlc.lef                       identical, 250 pins
    tuba_tlc_SS.lib                    same 1188 arcs, other tables; first table values moved by 203.530 at most
                                       (pin apb_paddr[2], related pin pclk, fall_constraint)
    tuba_tlc_FF.lib                    same 1188 arcs, other tables; first table values moved by 102.990 at most
                                       (pin apb_paddr[2], related pin pclk, fall_constraint)
    sdc/tuba_tlc_func_SS.sdc           10 numbers differ, largest by 4.970 (set_input_delay -clock clk_core -max)
    sdc/tuba_tlc_func_FF.sdc           10 numbers differ, largest by 1.350 (set_input_delay -clock pclk -min)
    sdc/tuba_tlc_shift_SS.sdc          16 numbers differ, largest by 4.970 (set_input_delay -clock clk_core -max)
    sdc/tuba_tlc_shift_FF.sdc          16 numbers differ, largest by 1.350 (set_input_delay -clock pclk -max)
    tuba_tlc_port_slack.txt            15 ports, largest change +152.3 ps at ('mac_entry[47:24]', 'read'),
                                       worst 81.3 ps before and 177.8 ps after

Release 1.2's views were rebuilt without a sign-off run, so its port-slack
table there is on the router's parasitics (worst +81.3 ps), where its
signed-off table gave +90.0 ps.

Fresh clone and release runs
----------------------------

Run ``final13`` is ``make signoff`` in a fresh clone of commit ``d0c25e7``
with an empty ``build/`` and home folder, in 54 min. It rebuilt the layout
of runs ``r1000`` and ``r1100`` byte for byte (final DEF, GDS and netlist)
and rebuilt release 1.2's views from its release commit for
``views-compare``. The clone stood outside the project's workplace, so its
sign-off runs found no lock and gave the lock check N/A; the release runs
below judged it.

::

    == summary of release 1.3
    signoff-run            passed   1063 s
    signoff-run-1100mhz    FAILED   1067 s
    grade-bench            passed     11 s
    grade-bench-fails      passed      2 s
    scan-sim               passed     19 s
    xprop-sim              passed     31 s
    slvt-share             passed      2 s
    port-slack-view        passed      8 s
    check-floorplan        passed     31 s
    views-check            passed    107 s
    liberty-slack          passed    112 s
    placement-table        passed      6 s
    worst-paths            passed    324 s
    views-compare          passed    235 s
    views-compare-fails    passed      6 s
    SIGNOFF PASS tuba_tlc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tuba_tlc_1100mhz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
        not applicable: lock, antenna, rebuilt, levels, faults
    14 passed, 1 failed

The one failed step is the grade's sign-off, whose verdict is OPEN on the
listed bench items (see The grade's bench); its figures equal those of run
``r1100``. ``make ci`` passed in a fresh clone of commit ``82aa67d`` with an
empty home folder: 19 passed, 0 failed, in 13 min 12 s.

The release runs judged the build of ``final13`` from a checkout of commit
``3014c17`` (which differs from ``d0c25e7`` in the documents only) beside
the lock, four threads each, side by side:

::

    rel13:  SIGNOFF PASS tuba_tlc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rel13g: SIGNOFF FAIL tuba_tlc_1100mhz (not signed off): 26 passed; failed: bench, coverage, mutants,
            gatesim; not applicable: antenna, rebuilt, levels, faults

At a release nothing may be open, so the grade's listed items fail there;
its lock and record checks passed with the other 24. Release 1.3 is thus
signed off at 1.0 GHz, and at the grade every check passes but the locked
bench's six crossing runs and the three checks that rest on them.

Run ``relcheck13`` is ``make signoff`` in a fresh clone of the release
commit ``e85971e`` beside the lock, with an empty ``build/`` and home
folder, in 53 min. It rebuilt the same layout byte for byte (final DEF, GDS
and netlist) and gave the same verdicts, now with the lock judged:

::

    SIGNOFF PASS tuba_tlc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN tuba_tlc_1100mhz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
        not applicable: antenna, rebuilt, levels, faults
    14 passed, 1 failed

with every own step passed and the grade's sign-off step failed on its
verdict, as in ``final13``. ``make ci`` passed in a fresh clone of the
release commit with an empty home folder: 19 passed, 0 failed, in
15 min 15 s, beside ``relcheck13`` on the same machine.
