.. ===========================================================================
.. r23_drc_extra.rst   The kit's extra DRC rules on the release 2.1 layout
.. ===========================================================================

===============================================================
r23: the kit's DRC with its extra rules on release 2.1
===============================================================

Run r23 was the third attempt to run the kit's DRC with its extra rules to
its end on the release 2.1 layout (final DEF MD5 e8035d99, the layout of
runs r21 and r22). The folder build/ held that layout, rebuilt earlier from
commit 242a9ce, and the run was started first in the session:

::

   signoff run signoff/cabourg_et_drc.toml --only drc -j 4 --out DIR

The configuration sets patience 8, so each KLayout part may run 24 hours.
Sign-off splits the extra deck into six parts of its own (extra0 to
extra5) and runs at most four of them, and the main deck's parts, side by
side. The logs of parts 0 and 4 of the 2.1 attempt of run r22 were empty:
KLayout writes its log when it ends, and both were stopped first.

1 Parts and times
=================

The parts, their rules and their outcome are given in the following table
(start 14:56; times are KLayout's own).

.. table:: Extra-rule parts on release 2.1

   =======  =============================================  =========  ========  ============================
   Part     Rules                                          Time (s)   Markers   State
   =======  =============================================  =========  ========  ============================
   extra0   194 front-end rules (NW, PWB, NBL, Act, Gat,   .          .         killed by the machine's
            pSD, nSDB, Cnt, CntB, Rsil, Rppd, Rhi, Pad,                         memory limit after about
            Seal, MIM, LBE and others)                                          50 min (see section 3)
   extra1   LU.a                                           2,302      0         ended
   extra2   LU.d                                           3,647      0         ended
   extra3   LU.d1                                          3,208      0         ended
   extra4   LU.c, LU.c1                                    20,470     0         ended (5 h 41 min)
   extra5   metal slots, fill and V*.b1/c1 rules           1,614      0         ended
   =======  =============================================  =========  ========  ============================

The main deck's parts (wells 994 s, front 1,288 s, back 1,626 s) ended
clean.
The run of r22 gave the same four parts in 2,137, 3,432, 2,978 and 1,644 s.

2 Rules that take the time
==========================

The slow parts were timed rule by rule on two windows of the same layout,
400 x 400 um and 800 x 800 um at (1,000, 200) um in the fitter, with
run-time copies of the parts that print the time of each rule (outside the
repository). Markers at the window's edges are cuts of the window and were
not counted. The figures are given in the following table.

.. table:: Time of the slow rules on two windows (s)

   ==================  ===========  ===========  ========
   Part or rule        400 x 400    800 x 800    Growth
   ==================  ===========  ===========  ========
   extra0, whole       173          1,217        7.0
   Act.c               2.7          666          247
   pSD.d               10.0         49.8         5.0
   Cnt.b1              11.8         47.3         4.0
   Gat.c               7.4          33.5         4.5
   extra4, whole       152          839          5.5
   ==================  ===========  ===========  ========

A window four times larger takes 5.5 to 7 times longer, and Act.c (minimum
Activ drain/source extension beyond GatPoly, 0.23 um, measured by
projection) 247 times longer. The cause is the shape of the merged Activ
layer. The cells' abutted well and substrate ties run along every row, so
flat merging joins them into polygons as wide as the window: the widest
merged Activ polygons are 400 um and 800 um wide, with up to 2,272 and
3,448 vertices (22,371 and 86,389 polygons in all). Act.c measures
GatPoly's enclosure by these polygons, and LU.c and LU.c1 (maximum
extension of an abutted NWell or substrate tie beyond a contact, 6 um)
grow the tie inside them in 29 steps of 0.21 um. On the whole die the rows
are up to 2.8 mm long, so both parts run for hours. LU.c and LU.c1 check
that no abutted tie reaches further than 6 um from a contact, and Act.c
that each transistor's active extends 0.23 um beyond its gate.

3 What failed
=============

Part extra0 was ended by the machine's out-of-memory killer at about 50
minutes (kernel log: klayout.bin, 5.2 GB, oom_score_adj 1000), while a
layout run, two simulations, a sign-off check of another layout and
these timing windows shared the machine with the DRC. The run was started
with a lowered priority against that killer so that it would be the one
stopped. The DRC therefore has no verdict on release 2.1 again, and part 0
has never ended on a release layout. Part 4 ended clean after 20,470 s, the
first time it has ended on a release layout. The run ended after 21,768 s
with the drc check in error on part 0 (``klayout exited with -9``), 2 of
its 3 items passed. The peak memory of the run was about 22 GB: four KLayout
parts of 3.6 to 5.2 GB and the sign-off process of 4.8 GB. The next
attempt must run alone, with no other run beside it.
