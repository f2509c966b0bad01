.. ===========================================================================
.. r13_release.rst   Release 1.0 rebuilt from a clean clone
.. ===========================================================================

=============================================
r13: release 1.0 from a clean clone, PASS
=============================================

Run r13 rebuilt release 1.0 from a clean clone of commit 89d5502 with an
empty build folder and signed it off with the release bars:

::

   make signoff THREADS=10 PNR_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=4
   make handoff-check THREADS=4 HANDOFF_SIGNOFF=build/signoff/cabourg_et/report.json

Synthesis gave the netlist of r12 (115,773 logic cells) and the flow the
same final DEF (MD5 0654733b7f634391ec17654527f8077e). The release run of
the sign-off command passed, beside other work, in 55 minutes:

::

   PASS  bench        19 of 19 items passed, 129 s
   PASS  slack        57 of 57 items passed, 1357 s
   PASS  gatesim      24 of 24 items passed, 1761 s
   PASS  lvs          12 of 12 items passed, 3087 s
   PASS  mutants      2 of 2 items passed, 3176 s
   PASS  drc          3 of 3 items passed, 3304 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cabourg_et: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure equals its record in runs/signoff.csv, so the record check
passed with no change (setup +0.239 ns, hold +0.060 ns, power 85.855 mW,
die area 6,310,483 um2). The lock check had nothing to compare in the clone,
which stands apart from the locked limits; it passed in r12 and at the
start of the closure work. make signoff then ran the four-state reset check
(XCHECK PASS) and the scan shift through the 16 chains (SCAN SHIFT PASS, 16,031 flip-flops on chains of
1,001 to 1,002).

1 Hand-off views
================

make handoff wrote every view from the rebuilt database in 22 minutes
(HANDOFF PASS) and make handoff-check passed in 5 minutes (HANDOFF CHECK
PASS). Each SDC holds only SDC commands (769, 769 and 796 statements) and
reads afresh with no message, and every SPEF reads with no message. The
abstract's 143 supply pin shapes are all free of obstruction on their own
layer. The worst slacks of the views, timed from themselves in a fresh
session per mode and corner, are given against sign-off in the following
table; the tolerance is 2% of the period, 0.156 ns.

.. table:: Hand-off views against sign-off

   =====  ======  ==========================  ==========================
   Mode   Corner  Setup, sign-off / views     Hold, sign-off / views
   =====  ======  ==========================  ==========================
   full   slow    +0.239 / +0.228 ns          +0.256 / +0.305 ns
   full   typ     +1.390 / +1.446 ns          +0.120 / +0.167 ns
   full   fast    +1.775 / +1.824 ns          +0.060 / +0.085 ns
   low    slow    +1.201 / +1.256 ns          +0.256 / +0.305 ns
   low    typ     +2.172 / +2.213 ns          +0.120 / +0.167 ns
   low    fast    +2.710 / +2.743 ns          +0.060 / +0.085 ns
   shift  slow    +13.113 / +13.163 ns        +0.256 / +0.305 ns
   shift  typ     +15.490 / +15.553 ns        +0.120 / +0.167 ns
   shift  fast    +16.778 / +16.836 ns        +0.060 / +0.085 ns
   =====  ======  ==========================  ==========================

The views' hold lies 0.025 to 0.049 ns above sign-off, probably because
sign-off extracts the layout afresh while the hand-off SPEF scales the
flow's extraction; this was not traced path by path. Every port arc of the
Liberty views lies within 0.05 ns of flat timing of the same port. At the
slow corner in full the largest differences were +0.002 ns on the gaze
outputs, +0.027 ns on gz_ready hold, -0.003 ns on the APB outputs, +0.031
and -0.019 ns on APB input setup and hold, and -0.006 ns on the sample
inputs. The APB input arcs carry the port-net correction of the hand-off
(integration notes, section 1), which is measured in the same context as
this comparison, so for those arcs the check shows only what the correction
leaves.

2 CI trial
==========

The test command ran as CI runs it, on a clean clone of commit 8d50fd6
(the code of the release; later commits change documents only) with
CI=true and an empty HOME, beside the r12 sign-off and this run, and ended
with status 0 after 3,393 s ("ci: make ci ended with status 0 after
3393 s"). Its layout was the same DEF. Every step passed: the bench with
coverage and mutants (mutants 606 s), the reset check, the assertions on
planted changes, the nine proofs, synthesis and layout proved equal to the
RTL (EQUIVALENT, exit 0, both), the early check in every mode, the
floorplan and scan check, routing and slack, and the scan shift (16,031
flip-flops on 16 chains). The run took 57 minutes because the machine was
shared; alone it took 29 minutes in r11.
