.. ===========================================================================
.. r09_signoff.rst   Whole sign-off after the crossing entry fix
.. ===========================================================================

==============================================
r09: whole sign-off after the crossing fix
==============================================

The whole sign-off ran again on the layout of r08 with the crossings entry
of FROZEN naming its register (4b79f7e). Crossings now passed, 24 of 24,
and so did every other check that reads the database and the netlists:

::

   PASS  crossings    24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        57 of 57 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   ERROR drc          build/.../6_final.gds is not a readable layout:
                      Unexpected end-of-file (position=158326782)
   ERROR lvs          (the same)
   SIGNOFF FAIL cabourg_et (not signed off): 27 passed; failed: drc, lvs

DRC and LVS did not run: 90 s into the run, a scan-shift check started by
hand asked the flow's make for the final layout, and the flow wrote the
merged GDS again while the decks were reading it. The GDS of r08, from the
same database, had passed DRC and LVS. The check targets of the Makefile
now read the saved layout and never start the flow (0576a82), and the
whole run was repeated on the unchanged layout (r10).
