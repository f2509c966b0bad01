.. ===========================================================================
.. r27_release22.rst   Release 2.2 with the MODE request and clock tree mends
.. ===========================================================================

=======================================================
r27: release 2.2 with the MODE request and tree mends
=======================================================

Run r27 built release 2.2 again from RTL that adds two changes to that of
run r26, and signed it off with the record. The clock switch takes its
request from switch_mode_high, a pclk register behind the handshake's own
synchronizer of MODE (commit 8449052, design review case F5), and the mean
divider has a unit gate of its own (commit de11110). The layout flow copies
a clock gate for each far group of its registers (e228ebc), gives register
and gate leaves a buffer of four, pads a leaf only where it ends more than
0.15 ns early, and keeps the clock muxes at their size (dd0ed5f). The
layout was built with:

::

   make layout-final THREADS=8 PNR_THREADS=8
   signoff run signoff/cabourg_et.toml -j 6 --record

The final DEF has MD5 645290a5f43c487f042387dd3ad19d0a, from commit dd0ed5f. The same flow files gave the same DEF in a
scratch work tree (trial 7), and trial 3's layout came out the same at 6
and at 8 threads.

1 Cause
=======

On the layout of run r26 the image processor's unit gate drove one tree
over the mean divider's 442 registers in the corridor and its other 89 in
the south band, and that branch was the latest of the core (3.217 ns at the
tree step). With the divider on a gate of its own (trial 1), the latest
branch moved to the glint finder's kept gate, whose 604 registers spanned
1.4 mm over the corridor and the south band (3.273 ns at the tree step,
found by the latest register of each tap that the balance log now gives).
The fitter's lane gates spanned up to 1.7 mm as well. So the cause was one
gate over far groups of registers, not the image processor's unit gate
alone. Every gate whose registers span more than 800 um now has a copy for
each group, placed among its registers and fed from the gate tap of its
region. 29 gates took 50 copies.

The copies moved tree wire from the gated side to the free-running side,
and the workload's power rose (trial 3). Register and gate leaves took
8-size buffers that drive at most eight clock pins within 200 um, so they
now take 4-size buffers, with the largest clock-pin slew at 0.118 ns of the
150 ps limit. In trial 5 the LOW insertion rose by 0.07 ns over FULL,
because the tree step had taken both clock input muxes down to mux2_1. They
and the switch's OR are now dont_touch from the start of the tree step.

2 Trials
========

The trials are given in the following table. Insertion is the project's
clock report at the slow corner. Setup, hold and electrical are from
``signoff run --only parasitics,slack,electrical``, and power from
``signoff run --only power`` (the workload in FULL) on that layout.

.. table:: Trials of run r27

   =====  ==============================================  ============================  ======================================
   Trial  Change                                          Result                        Outcome
   =====  ==============================================  ============================  ======================================
   1      RTL of 8449052 and de11110, flow of run r26     insertion 3.261 ns FULL,      kept; the latest branch moves to the
                                                          skew 0.426 ns; 18.174 mW      glint finder's kept gate
   2      tree step only, latest register of each tap     corridor gate tap 3.273 ns    diagnosis; 465 leaf delay cells
          in the log                                      at the tree step
   3      gate copies over 800 um (29 gates, 50           insertion 2.846 / 2.824 ns,   power up; setup -0.032 ns on one
          copies), delay cells within their gap           skew 0.445; 18.465 mW         endpoint (bank 5 to saturated)
   4      trial 3 with 4-size register leaves             insertion 2.919 / 2.892 ns;   power still over
                                                          setup +0.088, hold +0.104;
                                                          17.760 mW
   5      trial 4 with 4-size gate leaves, leaves padded  insertion 2.958 / 3.029 ns;   LOW missed: both input muxes at
          beyond 0.15 ns                                  setup +0.180; 17.243 mW       mux2_1
   6      trial 5, clock control dont_touch after the     insertion 2.938 / 3.001 ns;   muxes already resized; setup -0.509
          tree step                                       17.241 mW                     ns, one load pin at 333.5 fF
   7      trial 5, muxes and OR dont_touch from the       insertion 2.932 / 2.903 ns,   kept and signed off
          start of the tree step                          skew 0.458; setup +0.156,
                                                          hold +0.092, electrical
                                                          pass; 17.229 mW
   =====  ==============================================  ============================  ======================================

The insertion figures are FULL / LOW. The setup of the trials ranged from
-0.509 to +0.180 ns on the same few paths, the read data of image bank 5
to the binner's debug read and saturation logic, which cross the die from
the east column of banks. Their nets go round the memories, and
sign-off's extraction reads them well above the flow's, whose routed
repair saw them with its 0.45 ns margin met.

Equivalence of the routed netlist with the synthesized one ended undecided
on the layout of trial 3 (exit 2, no partner for the 50 copies), also with
the search share raised to 1,500 s, with registers paired and in mode
settled. make equiv-layout now puts the same copies into a copy of the
synthesized netlist before the proof (tools/README.rst, section 3), which
then gave EQUIVALENT.
With one copy's enable swapped for another unit's, the proof ends
undecided (exit 2), and the script stops on a copy without an original.
Sign-off's own equivalence passed on the layout of trial 4 with no change.

3 Sign-off
==========

The sign-off's report lines are given below, without the lock check, which
passed. The run took 2,973 s and wrote its figures to runs/signoff.csv.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  crossings    26 of 26 items passed, 271 s
   PASS  bench        19 of 19 items passed, 313 s
   PASS  frozen       2 of 2 items passed, 354 s
   PASS  antenna      1 of 1 items passed, 373 s
   PASS  coverage     3 of 3 items passed, 447 s
   PASS  placement    3 of 3 items passed, 699 s
   PASS  grid         7 of 7 items passed, 707 s
   PASS  parasitics   3 of 3 items passed, 821 s
   PASS  electrical   28 of 28 items passed, 873 s
   PASS  slack        57 of 57 items passed, 907 s
   PASS  corners      15 of 15 items passed, 910 s
   PASS  power        6 of 6 items passed, 1040 s
   PASS  clocks       27 of 27 items passed, 1746 s
   PASS  exceptions   3 of 3 items passed, 1747 s
   PASS  constrained  26 of 26 items passed, 1747 s
   PASS  sdc          33 of 33 items passed, 1747 s
   PASS  drc          3 of 3 items passed, 1840 s
   PASS  macros       15 of 15 items passed, 1871 s
   PASS  ir           2 of 2 items passed, 1898 s
   PASS  lvs          12 of 12 items passed, 2216 s
   PASS  routing      6 of 6 items passed, 2228 s
   PASS  gatesim      24 of 24 items passed, 2244 s
   PASS  rtl          7 of 7 items passed, 2357 s
   PASS  mutants      2 of 2 items passed, 2960 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabourg_et: 30 passed; not applicable: rebuilt, levels, faults, record

Slack by mode at sign-off is given in the following table.

.. table:: Sign-off slack of run r27 (ns)

   =====  ===================  ==================
   Mode   Setup, slow corner   Hold, fast corner
   =====  ===================  ==================
   full   +0.156               +0.092
   low    +1.987               +0.092
   shift  +12.570              +0.092
   =====  ===================  ==================

The worst setup endpoint in FULL is u_binner.saturated, from the read data
of image A's bank 5 (read_data[31]). The worst hold endpoint is an input of
image A's bank 1 from the mean divider's remainder. The workload's power in
FULL is 17.229 mW at the typical corner against the specification's
17.6 mW. Mutants: 86.7% of the main draw and 90.0% of the control draw by
the locked bench. The survivors are 6 and 14 (known from runs r21 and
r22), 9 (the clock switch's request compare held at 1 in the logic of its
switching flag), 29 (a threshold load count synchronizer's first stage
never reset) and, in the control draw, 92 (u_binner's saturated flag held
at 0 in the frame enable). Survivors 9, 29 and 92 were not traced to the
ports, and no test was added for them.

4 Project checks
================

The project's own checks of the layout are given in the following table.
The checks marked (x) ran in a scratch work tree on trial 7, whose final
DEF has the same MD5.

.. table:: Project checks of run r27

   ===============  ==========================================================
   Check            Result
   ===============  ==========================================================
   clock report     core 2.475 to 2.932 ns in FULL and 2.445 to 2.903 ns in
                    LOW at the slow corner, skew 0.458 ns; clk_smp 1.703 to
                    1.920 ns, skew 0.216 ns; largest clock-pin slew 0.118 ns
   power, FULL      FIGURE PASS: power_mw = 17.2288, at most 17.6
   power, LOW       FIGURE PASS: power_mw = 7.18097, at most 7.8 (x)
   gate count       GATE COUNT PASS: 16235 flip-flops, 15461 behind a gate,
                    none behind two, 120 idle spares apart (x)
   spare count      SPARE COUNT PASS: 60 islands, 1320 cells, worst
                    register 303.2 um from an island centre (x)
   floorplan        PASSED; starting utilization 62.39%, 16,353 of 16,353
                    scan flip-flops chained (x)
   scan shift       SCAN SHIFT PASS (x)
   xcheck           XCHECK PASS (x)
   gating bench     GATING BENCH PASS, 7 of 7 on the RTL and 21 of 21 on
                    each netlist (x)
   reset bench      RESET BENCH PASS, 11 of 11 on the RTL and on both
                    netlists (x)
   frame bench      FRAMES BENCH PASS, 7 of 7 runs; MODE FAULTS PASS on the
                    RTL of commit 221c199 (x)
   equivalence      EQUIVALENT, routed netlist against the synthesized one
                    with the gate copies carried over (make equiv-layout);
                    sign-off's equiv passes
   capture hold     RESULT pass, every hold slack at or above 0.050 ns (x)
   CI               .ci/run on a clean clone with CI=true and an empty HOME:
                    status 0 after 2,286 s (commit 3079b91), after 2,297 s
                    (commit 2187b55) and after 2,904 s (commit c5d160f, with
                    FRAMES BENCH PASS, 8 of 8 runs, and LOST FAULTS PASS),
                    each with the same final DEF MD5 as this run
   hand-off         HANDOFF PASS and HANDOFF CHECK PASS (x), the check
                    against the sign-off slack of trial 7
   ===============  ==========================================================

5 Open
======

* Setup in FULL is +0.156 ns, below release 1.1's +0.229 ns, on the bank 5
  read data paths of section 2, whose sign-off slack moved by 0.7 ns
  between trials with no change near them.
* Global-route overflow is 1,978 tracks (final congestion report), about
  that of run r26. Detailed routing ends clean.
* The kit's DRC with its extra rules was not run on this layout.
