.. ===========================================================================
.. r22_release.rst   Release 2.1 with the release bars, hand-off, checks
.. ===========================================================================

==============================================================
r22: release 2.1 with the release bars, hand-off and checks
==============================================================

Run r22 built release 2.1 in a clean clone of commit 4658067, whose layout
files are those of 242a9ce (run r21), with an empty build folder, and
applied the release bars:

::

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make signoff SIGNOFF_FLAGS=--release THREADS=6

The final DEF has MD5 e8035d99d89b3f9f1a2418dd5f28b258, the same as run
r21 and as a second build of the same files in another folder on this
machine. The first sign-off was killed by the machine's memory limit after
its electrical check (one 12 GB process), while the kit's DRC with its
extra rules and two other timing runs shared the machine. The second
command ran the sign-off again on the same build. Make repeated only the
GDS merge, whose output differs from the first only in the time stamps of
its structures. The sign-off's report lines were these (the lock check,
not applicable in this checkout, is left out):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 624 s
   PASS  antenna      1 of 1 items passed, 671 s
   PASS  crossings    24 of 24 items passed, 744 s
   PASS  placement    3 of 3 items passed, 951 s
   PASS  bench        19 of 19 items passed, 971 s
   PASS  frozen       2 of 2 items passed, 992 s
   PASS  coverage     3 of 3 items passed, 1090 s
   PASS  grid         7 of 7 items passed, 1268 s
   PASS  parasitics   3 of 3 items passed, 1707 s
   PASS  electrical   28 of 28 items passed, 1709 s
   PASS  slack        57 of 57 items passed, 1738 s
   PASS  corners      15 of 15 items passed, 1746 s
   PASS  exceptions   3 of 3 items passed, 3106 s
   PASS  constrained  26 of 26 items passed, 3107 s
   PASS  clocks       27 of 27 items passed, 3107 s
   PASS  sdc          33 of 33 items passed, 3108 s
   PASS  lvs          12 of 12 items passed, 3693 s
   PASS  macros       15 of 15 items passed, 3850 s
   PASS  power        6 of 6 items passed, 4097 s
   PASS  drc          3 of 3 items passed, 4353 s
   PASS  rtl          7 of 7 items passed, 4585 s
   PASS  routing      6 of 6 items passed, 4587 s
   PASS  gatesim      24 of 24 items passed, 4661 s
   PASS  ir           2 of 2 items passed, 4966 s
   PASS  mutants      2 of 2 items passed, 5470 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cabourg_et: 30 passed; not applicable: lock, rebuilt, levels, faults

Every figure lies within its tolerance of the record that run r21 wrote,
and signoff/pending is empty. The second command took 121 minutes, the
checks that follow the sign-off included.

1 Checks that follow the sign-off
=================================

make signoff then ran the project's own checks on the same build. Their
result lines are given below.

::

   FIGURE PASS: power_mw = 17.0852, at most 17.6
   XCHECK PASS
   SCAN SHIFT PASS                (16 chains, 16,148 scan flops)
   GATE COUNT PASS: 16150 flip-flops, 15404 behind a gate, none behind two
   FIGURE PASS: power_mw = 7.25744, at most 7.8
   RESULT pass                    (clock report, each of six sessions)
   GATING BENCH PASS, 7 of 7 runs     (RTL)
   GATING BENCH PASS, 21 of 21 runs   (synthesized netlist, three starts)
   GATING BENCH PASS, 21 of 21 runs   (final netlist, three starts)

The low run in LOW draws 7.26 mW against 7.8 mW (release 2.0: 7.09 mW).
The clock report gives the figures of run r21 to the picosecond.

With the release bars, the mutants check counts the locked testbench only.
It caught 28 of 30 mutants over all modules and 19 of 20 in control logic,
against bars of 26 and 14. The survivors are these:

::

   survivor 6 (all): rtl/clock_gate.sv:12: u_binner.u_image_a.u_bank0.u_capture_gate.clk
       inverted at pin CLK of u_gaze_tx.u_places_gate.u_cell
   survivor 14 (all): rtl/binner_image.sv:92: u_binner.u_image_b.sample stuck at 1
   survivor 90 (control): rtl/fit_ellipse.sv:223: 'state == EXECUTE' inverted

Survivor 90 is caught by the gating testbench, which a release does not
count. Survivor 6 inverts the clock of the gaze port's places gate, so the
three packet places load on the falling edge. Every input of the places
comes from a core register, so the same word is written, and the only
change at the ports is gz_data while gz_valid is low, which the interface
leaves undefined (*Cabourg-ET gating testbench*, section 7.3). It stays a
survivor. Survivor 14 changes nothing at the ports (run r21).

After this run the gating testbench gained a defined digest, which hashes
each output only where the interface defines it, and a check that
apb_irq falls after each clear in mode_gate. make gating-faults on commit
9a21536 plants nine faults, survivor 13 of release 2.0's draw (the same
change as survivor 14 here) and survivor 6, and passed:

::

   GATING FAULTS PASS, 9 of 9 caught, port_read_b changes no port, places_clock changes only undefined outputs

Sign-off's coverage check, which simulates the gating runs in Verilator,
passed with the changed testbench.

2 Clock trees on sign-off's parasitics
======================================

The clock report reads parasitics that the layout tool extracts from the
final DEF. Sign-off extracts its own with the same rules file and via
resistances in OpenROAD, and the two differ by up to 0.020 ns on a path
(section 4). The clock report was therefore also run on sign-off's
parasitics of this layout. The figures at the slow corner are given in the
following table.

.. table:: Core tree at the slow corner on the two extractions (ns)

   ======  ==========================  ==========================
   Mode    Project's extraction        Sign-off's extraction
   ======  ==========================  ==========================
   full    2.596 to 2.974, skew 0.378  2.573 to 2.946, skew 0.373
   low     2.611 to 2.989, skew 0.378  2.588 to 2.961, skew 0.373
   ======  ==========================  ==========================

On sign-off's parasitics the LOW insertion lies 0.039 ns inside its limit
of 3.0 ns, against 0.011 ns on the project's. CLK_SMP reads 1.700 to 1.984
ns (skew 0.284 ns) on sign-off's, and every session passed.

3 Hand-off
==========

make handoff wrote the views from the final layout (HANDOFF PASS, 20
minutes with three threads). Each Liberty view is written in a session of
its own with its corner's libraries alone, so each carries its own
clock-to-output: gz_valid leaves 3.368 ns after clk_hi in the slow view
and 1.440 ns in the fast view. make handoff-check then timed the views
against sign-off's slack of this run (HANDOFF CHECK PASS). The views and
sign-off agree within 0.034 ns in every mode and corner, the port arcs
within 0.032 ns of flat timing, the three SDC files read cleanly, and all
141 supply pin shapes of the abstract are reachable. The check's slack
table for the worst cases is given below.

::

   mode   corner  check  sign-off       views          difference       result
   full   slow    setup  +0.402         +0.395         -0.007           pass
   full   fast    hold   +0.076         +0.084         +0.008           pass
   low    slow    setup  +1.724         +1.729         +0.005           pass
   shift  slow    setup  +12.869        +12.835        -0.034           pass
   shift  fast    hold   +0.056         +0.076         +0.020           pass

4 Scan capture
==============

make capture-hold times scan capture on the routed netlist (test_mode
high, scan_en low, both resets released, the clocks and derates of shift),
with every register in the domain of the test multiplexer that clocks it,
and fails below 0.050 ns of hold at the fast corner. On this layout it
passed:

::

   WORST setup +12.837 ns of 34241 endpoints, port from apb_paddr[2] to u_apb_regs.apb_prdata[19]
   WORST hold +0.076 ns of 34241 endpoints, crossing from u_apb_regs.u_core_snapshot.request
       to u_apb_regs.u_core_snapshot.u_request_sync.stage1
   RESULT pass, every hold slack at or above 0.050 ns

The 623 endpoints of crossings between the functional domains hold at
+0.076 ns or more, pclk into core being the closest pair. On sign-off's
parasitics the same endpoint reads +0.056 ns, the hold figure of shift,
because the cell library's hold check on a scan flop's data input does not
depend on scan_en, so shift already times these paths. This endpoint is
the hold miss of release 2.1 against release 1.1's +0.060 ns. The core
snapshot request crosses from pclk to core, which only scan_clk makes a
timed path. Its launch register hangs on the APB tree and its capture
register on the core tree, whose clock arrives 0.136 ns later at the fast
corner, and the data path is one wire from Q to D. The flow's own final
timing (its SDC and parasitics) reads +0.077 ns there, below its hold
repair margin of 0.15 ns. Whether the repair ran out there or ran before
the routed trees set that skew was not traced.

5 Repair margin against sign-off
================================

The flow repairs setup with a margin of 0.45 ns after the clock tree (on
placement estimates) and after global routing (on global-route
estimates). make slack-correlation now times a saved stage exactly as that
repair sees it, with the flow's corners and wire values; it reproduces the
flow's own worst slacks (0.071 ns after the tree, 0.327 ns after global
routing). Each stage was compared with sign-off's slack of mode full at the
slow corner on sign-off's worst 20 setup endpoints. The results are given
in the following table.

.. table:: Flow slack less sign-off slack, worst 20 sign-off endpoints (ns)

   ===============================  ======  =====  ==============
   Stage                            Mean    Worst  Margin implied
   ===============================  ======  =====  ==============
   clock tree, placement estimate   -0.073  0.279  0.28
   global route estimate            +0.078  0.532  0.54
   final, flow's own parasitics     +0.172  0.493  0.50
   ===============================  ======  =====  ==============

Global routing is the last stage that repairs, and it implies 0.54 ns, so
the margin of 0.45 ns is not supported. The worst difference is a single
endpoint, the binner's saturated flag (flow +1.009 ns, sign-off +0.477
ns), and the ellipse accumulators follow at 0.19 to 0.27 ns. These are
paths through small drivers on long nets, on which the global-route
estimate gives 22 to 39% less load than sign-off's extraction for about
the same length. The flow placed them well above any margin, so they were
never repaired. On the solver terms that repair did work on, the flow is
0.19 to 0.21 ns pessimistic, and the memory read data agree within 0.013
ns. Timed on sign-off's own parasitics the final layout matches sign-off
within 0.001 ns on all 20.

A layout with the margin at 0.54 ns was built as a trial in another
folder. Its figures are given beside the release's in the following
table, the flow's first and sign-off's last.

.. table:: Trial with a setup margin of 0.54 ns

   ===========================  =======  =====================
   Figure                       Release  Trial, margin 0.54 ns
   ===========================  =======  =====================
   global route setup (ns)      +0.327   +0.161
   final setup (ns)             +0.532   +0.487
   final hold (ns)              +0.077   +0.075
   clock buffers                428      524
   repair buffers               15,338   17,322
   standard-cell area (mm2)     2.241    2.264
   sign-off setup, full (ns)    +0.402   +0.234
   sign-off setup, low (ns)     +1.724   +1.395
   sign-off hold (ns)           +0.056   +0.078
   ===========================  =======  =====================

The trial's sign-off figures come from ``signoff run --only slack`` on its
own build. The larger margin did not raise setup: the repair after global
routing reached +0.161 ns against its 0.54 ns, and sign-off's setup fell
by 0.168 ns in FULL and 0.329 ns in LOW. The trial's worst FULL endpoint
is another solver path (theta to a lane's unit1_hold), so the margin moved
the worst path rather than raising it; why the repair stopped at +0.161 ns
was not traced. Its hold rose to +0.078 ns, the
shift endpoint of section 4 included. The trial keeps release 1.1's
margins in every mode, and its clock report is given in section 5.1. The
release keeps 0.45 ns, since adopting the trial needs a new layout with a
sign-off with the record and one with the release bars, which did not fit
in the time of this run; the correlation points at the global-route
estimate's load on long nets rather than at the margin.

5.1 Clock trees of the trial
----------------------------

The project's clock report passed on the trial in every session. Its core
tree at the slow corner reads 2.535 to 2.968 ns in FULL and 2.561 to 2.994
ns in LOW, skew 0.433 ns (release: 0.378 ns), and CLK_SMP 1.711 to 1.943
ns. The LOW insertion lies 0.006 ns inside its limit.

6 Power of a 240 Hz frame
=========================

The 240 Hz estimate of run r17's method (scripts/power_breakdown.py with
--frame-cycles 533333 and the image processor's busy share of r17, 0.1975)
was made on this run's power tables. It gives 13.25 mW for a real FULL
frame, against 11.8 mW for release 2.0 and 84.5 mW for release 1.1. The
per-cycle part grew from release 2.0 because the unit trees of the image
processor, the fitter and the gaze port now run while their units are
idle (design review, case H8). The estimate by unit is given in the
following table.

.. table:: Estimate for a 240 Hz FULL frame, release 2.1 (mW)

   ==============  =========  ======  ======  ========
   Unit            Per cycle  Work    Scale   Estimate
   ==============  =========  ======  ======  ========
   u_fitter        0.820      2.274   0.0908  1.026
   u_image_proc    0.374      1.935   0.0908  0.550
   u_binner        1.723      4.557   1       6.280
   u_gaze_tx       0.083      0.012   0.0897  0.084
   u_apb_regs      0.750      0.003   1       0.753
   u_smp_fifo      0.560      1.115   1       1.675
   u_smp_frontend  1.108      0.254   1       1.363
   u_clock_ctrl    0.210      0.023   1       0.234
   clock tree      1.240      0.003   1       1.243
   top             0.000      0.039   1       0.039
   total           6.868      10.217  .       13.247
   ==============  =========  ======  ======  ========

7 The kit's DRC with its extra rules
====================================

The kit's DRC with its extra rules (``signoff run
signoff/cabourg_et_drc.toml --only drc``) was started on the release layout
beside the first sign-off. After that sign-off had been killed, it was
stopped after 90 minutes, when the free memory fell below 0.1 GB during
the second, so that the sign-off could finish; one of its six parts had
finished with no marker. It was started again alone after the
sign-off, with patience 8. Its six parts run as separate KLayout
processes, four at a time. When this record was written, four parts had
finished with no marker, in 2,137 s, 3,432 s, 2,978 s and 1,644 s, and
the other two (parts 0 and 4) had been running for 2 hours 17 minutes
without a result. The check's own verdict is therefore not known.

8 Continuous integration
========================

.ci/run was run on a clean clone of commit 9a21536, with CI=true and an
empty HOME, beside the DRC run above. It ended with
``ci: make ci ended with status 0 after 3800 s``, having rebuilt the
layout to the same final DEF (MD5 e8035d99d89b3f9f1a2418dd5f28b258).
The later commits of this release change only documents.

9 Not run or open
=================

* The setup margin was not set from the correlation: the release layout
  keeps 0.45 ns (section 5).
* Hold in shift is +0.056 ns on one endpoint against release 1.1's +0.060
  ns (section 4).
* Mutant 6 survives, and cannot be caught at the ports (section 1).
* No register-by-register comparison with release 2.0 was made (design
  review, case H6).
* The kit's DRC with its extra rules gave no verdict on the release layout
  (section 7).
* Mutants and coverage were not run again through a whole sign-off after
  the gating testbench changed; the coverage check and CI's mutants check
  passed with it.
