.. ===========================================================================
.. r10_signoff.rst   Whole sign-off: SIGNOFF PASS
.. ===========================================================================

====================================
r10: whole sign-off, SIGNOFF PASS
====================================

The whole sign-off ran once more on the unchanged layout of r08 and r09
(RTL frozen at 8dc074f, flow of 3ea767d, configuration of 4b79f7e), with
nothing else reading or writing the build, and with --record. It passed
every check in 28 minutes:

::

   PASS  crossings    24 of 24 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  slack        57 of 57 items passed, 698 s
   PASS  gatesim      24 of 24 items passed, 825 s
   PASS  power        6 of 6 items passed, 931 s
   PASS  clocks       27 of 27 items passed, 1046 s
   PASS  routing      6 of 6 items passed, 1385 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  mutants      2 of 2 items passed, 1448 s
   PASS  rtl          7 of 7 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 1567 s
   PASS  lvs          12 of 12 items passed, 1676 s
   SIGNOFF PASS cabourg_et: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of r08 (table in that record) and stand in
runs/signoff.csv. The project's own checks passed on the same layout: the
scan shift through all 16 chains (1,001 and 1,002 flip-flops, 4 lockup
latches), the four-state reset check of the RTL, the floorplan and scan
check (die 6.31 mm2, aspect 1.26, starting utilization 62.07%), and both
equivalence proofs of the routed netlist with the RTL (45 s).

Not run in this pass: the kit's extra DRC rules, which a release of this
size leaves out as well, and timing of the hand-off views against the
sign-off figures.
