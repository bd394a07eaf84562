Release 1.0
===========

The release run ``release1`` is ``signoff run signoff/tuba_tlc.toml --release
-j 8`` on the build of the closure run ``clean1`` (commit ``9de042f``, run
011), in the same clone, after ``make signoff`` had passed there. With
``--release`` an open item fails, and the project lists none. The run took 29
minutes, with a CI run of ``make ci`` on the machine for its first 18. It
ended with:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 354 s
   PASS  frozen       6 of 6 items passed, 371 s
   PASS  ir           2 of 2 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 1725 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tuba_tlc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared every main figure with ``runs/signoff.csv`` of
``clean1`` and found them equal, since the run read the same build. Its
figures are those of ``clean1``:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``release1``
   * - clock
     - 1.0 GHz at SS, hold at FF
     - setup +45.4 ps, hold +14.5 ps
   * - scan shift
     - 100 MHz
     - setup +827.3 ps, hold +14.5 ps
   * - outline
     - 4:3 die, at most 21,018 um2
     - 21,017 um2
   * - signal layers
     - M2 to M7
     - no signal wire above M7
   * - static IR drop
     - at most 3% per rail
     - 0.27% (1.92 mV)
   * - latency, throughput, loop
     - 4 cycles, 245.76 Msps, 16 cycles
     - 2 cycles, 250 Msps, 16 cycles
   * - cells
     - at most 100,000
     - 46,768 synthesized
   * - mutants
     - 85% of all, 70% of control
     - 30 of 30, 20 of 20

The SLVT share (11.2%) and the register-file port slack (worst read port
+102.1 ps, worst write port +96.7 ps) are the project's own figures from
``make signoff`` of ``clean1``, which the sign-off command does not measure.

Check of the release commit
---------------------------

``make signoff SIGNOFF_FLAGS='-j 8'`` in a fresh clone of the release commit
``1a91acd`` with an empty ``build/`` and an empty home folder (run
``relcheck``) rebuilt a layout, GDS included, byte for byte equal to that of
``clean1``. Its sign-off run compared its figures with ``runs/signoff.csv``
and found every one within the record check's 2%, in fact equal, and the
project's ten steps passed:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tuba_tlc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-run      passed   1892 s
   scan-sim         passed     19 s
   xprop-sim        passed     21 s
   slvt-share       passed      3 s
   port-slack-view  passed     10 s
   check-floorplan  passed     73 s
   views-check      passed     77 s
   liberty-slack    passed     84 s
   placement-table  passed     11 s
   worst-paths      passed    449 s
   10 passed, 0 failed
