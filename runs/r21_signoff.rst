.. ===========================================================================
.. r21_signoff.rst   Release 2.1 from a clean clone, sign-off with record
.. ===========================================================================

==========================================================
r21: release 2.1 from a clean clone, sign-off with record
==========================================================

Run r21 built release 2.1 from a clean clone of commit 242a9ce with an
empty build folder and ran the whole sign-off with the record:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=8 PNR_THREADS=8
   signoff run signoff/cabourg_et.toml -j 6 --record

The build's final DEF has MD5 e8035d99d89b3f9f1a2418dd5f28b258, the same as
an earlier build of the same files in another folder with four threads. The
first sign-off was killed by the machine's memory limit after its antenna
check, while two runs of the kit's DRC with its extra rules shared the
machine, so the sign-off was started again alone with six threads (the
second command). Its report lines were these (the lock
check, not applicable in this checkout, is left out):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  antenna      1 of 1 items passed, 321 s
   PASS  placement    3 of 3 items passed, 328 s
   PASS  coverage     3 of 3 items passed, 471 s
   PASS  crossings    24 of 24 items passed, 555 s
   PASS  equiv        6 of 6 items passed, 753 s
   PASS  frozen       2 of 2 items passed, 845 s
   PASS  grid         7 of 7 items passed, 887 s
   PASS  bench        19 of 19 items passed, 1019 s
   PASS  parasitics   3 of 3 items passed, 1585 s
   PASS  electrical   28 of 28 items passed, 1638 s
   PASS  slack        57 of 57 items passed, 1682 s
   PASS  corners      15 of 15 items passed, 1687 s
   PASS  power        6 of 6 items passed, 1846 s
   PASS  macros       15 of 15 items passed, 2774 s
   PASS  rtl          7 of 7 items passed, 3075 s
   PASS  lvs          12 of 12 items passed, 3093 s
   PASS  clocks       27 of 27 items passed, 3287 s
   PASS  exceptions   3 of 3 items passed, 3288 s
   PASS  constrained  26 of 26 items passed, 3288 s
   PASS  sdc          33 of 33 items passed, 3289 s
   PASS  routing      6 of 6 items passed, 3336 s
   PASS  gatesim      24 of 24 items passed, 3542 s
   PASS  ir           2 of 2 items passed, 3572 s
   PASS  drc          3 of 3 items passed, 4480 s
   PASS  mutants      2 of 2 items passed, 4891 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabourg_et: 29 passed; not applicable: lock, rebuilt, levels, faults, record

1 One gate level and the solver
===============================

The RTL of release 2.1 clocks every fine gate of the image processor, the
fitter and the gaze port from the free core clock, with its unit's gate
enable as a term, and keeps the unit gates for the registers without a fine
gate (713 flip-flops). The line buffer moved to the free clock. The solver
registers its moment term before the addend, reads a product's
destination a cycle ahead and registers its pivot compare. The gate count of
the routed netlist is given in the following table (GATE COUNT PASS).

The routed netlist has 16,150 flip-flops: 14,691 behind a fine gate, 713
behind a unit gate only, 746 ungated in the classes of specification 6.3.4,
and none behind two gates (95.4% gated).

The bench's worst result latency rose from 24,276 to 24,716 cycles (59
cycles a solve). At placement no solver path is among the long ones. The
core endpoints with over 7.0 ns of data at the slow corner (make
long-paths) are given in the following table beside release 2.0's. All are
write data of the image banks, from the bank's read register or the bin
update, and they carry the hold delay cells that the macro inputs need; in
release 2.0 none of them exceeded 7.0 ns without those cells. No RTL stage
was added to them, since the bin update's read, add and write take the three
cycles that one entry is allowed, and their routed setup slack is positive.

.. table:: Core endpoints over 7.0 ns of data at placement (slow corner)

   =============  =========  ======  ==============  =============================
   Release        Endpoints  Groups  Worst data      Worst group
   =============  =========  ======  ==============  =============================
   2.0 (r20)      13         8       8.137 ns        image B bank 2 read data to
                                                     its macro's A_DIN
   2.1 (r21)      23         14      8.135 ns        image A bank 2 read data to
                                                     its macro's A_DIN
   =============  =========  ======  ==============  =============================

2 Clock trees
=============

The flow now estimates wires with the technology LEF's via resistances
(20 ohms a cut on Via1 to Via4, against the platform's 2) and with 1.12 and
0.88 times the capacitance at the slow and fast corners, as sign-off
extracts (flow/parasitics.tcl), and the clock report reads parasitics
extracted the same way from the final DEF. The same release 2.0 layout
reads 4.06 ns at its latest register that way, against 3.89 ns on the
flow's own parasitics. The trees of release 2.1 hang every gate directly on
a tap, build the fine gates' trees by halving, and pad early branches to
within 0.15 ns of the latest. The clock report of the release layout is
given in the following table (RESULT pass in every session).

.. table:: Clock trees of release 2.1 (ns, min to max and skew)

   ======  ======  =====================  =====================  ============
   Mode    Corner  Core                   CLK_SMP                Largest slew
   ======  ======  =====================  =====================  ============
   full    slow    2.596 to 2.974, 0.378  1.704 to 1.988, 0.284  0.064
   full    typ     1.643 to 1.877, 0.234  1.108 to 1.278, 0.170  0.041
   full    fast    1.105 to 1.264, 0.159  0.773 to 0.869, 0.096  0.029
   low     slow    2.611 to 2.989, 0.378  1.704 to 1.988, 0.284  0.064
   low     typ     1.654 to 1.887, 0.234  1.108 to 1.278, 0.170  0.041
   low     fast    1.113 to 1.272, 0.159  0.773 to 0.869, 0.096  0.029
   ======  ======  =====================  =====================  ============

The core insertion in LOW is 0.011 ns inside its limit. Release 2.0 read
3.26 to 3.89 ns in FULL and skew 0.633 ns on the flow's parasitics.

3 Timing
========

The worst slack of each mode and corner is given in the following table
(sign-off's slack check, which passed).

.. table:: Worst slack of release 2.1 (ns)

   ======  ======  ===============================  ===============================
   Mode    Corner  Setup                            Hold
   ======  ======  ===============================  ===============================
   full    slow    +0.402 (u_fitter.u_ellipse.acc)  +0.263
   full    fast    +1.826                           +0.076 (edge list debug data)
   low     slow    +1.724 (clock switch reset)      +0.263
   low     fast    +2.903                           +0.076
   shift   slow    +12.869                          +0.218
   shift   fast    +16.650                          +0.056 (core snapshot request
                                                    synchronizer, first stage)
   ======  ======  ===============================  ===============================

Setup in FULL rose from -0.114 to +0.402 ns, above release 1.1's +0.229 ns,
and in LOW from +1.416 to +1.724 ns. Hold is +0.076 ns in the functional
modes and +0.056 ns in shift, 0.004 ns short of release 1.1's +0.060 ns, on
one endpoint: the first stage of a synchronizer, whose crossing is a
synchronous path only while scan_clk clocks both sides.

The flow's final slack against sign-off's on the worst 20 setup endpoints
of full at the slow corner (scripts/slack_correlation.py) differs by 0.172 ns
on average and 0.493 ns at most (the ellipse accumulator and the binner's
saturated flag, 0.38 to 0.49 ns; the memory read registers within 0.005 ns),
which implies a margin of 0.50 ns. The flow's final report still reads its
SPEF without the slow corner's capacitance factor, which its repair stages
now carry, so the repair margin was left at 0.45 ns and sign-off ended at
+0.402 ns; the margin was not set from this table.

4 Power and own checks
======================

The workload's power in FULL is 17.085 mW against the target of 17.6 mW
(release 2.0: 15.979 mW), and the sign-off goal of 60 mW passed. The LOW
figure (make power-low), the 240 Hz estimate and the power breakdown were
not made for lack of time. Coverage is 98.4% of lines and 96.1% of branches
by the locked bench alone. Mutants: 93.3% (28 of 30) by the locked bench
alone (control 95%, and 100% with the gating runs) with survivors 6 (a
clock gate's clock inverted) and 14 (binner_image
sample branch taken in every cycle, shown by the gating testbench's fault
script to change nothing at the ports); the draw moved with the RTL. make
handoff passed (HANDOFF PASS); make handoff-check was not run. The gate count
and floorplan check passed; xcheck, scan shift and the gating runs on the
release netlists were not run after this sign-off.

5 Not run or open
=================

* The sign-off with the release bars from a clean clone was not made: the
  layout was rebuilt from a clean clone of 5e96d76 with the same final DEF,
  but the session ended before its sign-off.
* The kit's DRC with its extra rules on the release layout was stopped after
  62 minutes to free memory for this sign-off, with two of its six parts
  done and clean. On the release 2.0 layout it ran over five hours; five of
  its six parts finished with no marker and the sixth had not ended.
* Hold in shift is +0.056 ns against release 1.1's +0.060 ns (one endpoint).
* LOW power, the 240 Hz estimate, handoff-check, xcheck, scan shift and the
  gating runs on the final netlists were not run on this layout.
