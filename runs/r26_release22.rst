.. ===========================================================================
.. r26_release22.rst   Layout and sign-off of release 2.2 from its RTL
.. ===========================================================================

=================================================
r26: release 2.2 laid out from its RTL
=================================================

Run r26 built release 2.2 as a new layout from RTL that holds every fix of
the release: the B1 and B6 fix (commit 252e9f4, the change of
eco/01_b1_b6.patch), the frame token, start sample and threshold set mends
of design review cases F1, F2 and F4 (71a767f, c17f02c, 6fd0972) and the
SWITCHING handshake of case F3 (16a63d7, 6194a6f, 5529351), with the 60
spare islands of the base of run r24. The ECO of run r25 is not needed any
more. Its stage stays in eco/ and runs at commit 57cd058.

The layout was built in the trials of section 1, and the last one was
signed off with the record:

::

   make layout-final THREADS=8 PNR_THREADS=8
   signoff run signoff/cabourg_et.toml -j 6 --record

The final DEF has MD5 f0c0daef82c33d43afd9779d9b96b84c. The layout flow
takes about 6 minutes from the netlist on 8 threads. The same inputs gave
the same DEF at 6 and at 8 threads (trials 3 and 5).

1 Trials
========

The trials are given in the following table. Figures marked as sign-off's
come from ``signoff run --only`` on that layout; the others are the flow's
own final report. Insertion is the project's clock report at the slow
corner in FULL, against 3.0 ns.

.. table:: Trials of release 2.2

   =====  ================================================  ==========================  ============================================
   Trial  Change                                            Result                      Outcome
   =====  ================================================  ==========================  ============================================
   1      the r24 base with the B1/B6 RTL, island gate      sign-off setup +0.148,      constrained passes (72 untimed scan inputs
          with scan_en on GATE as well as SCE               hold +0.099; insertion      gone); 4 slew pins over (3.324 ns); overflow
                                                            3.165 ns                    1,054 tracks
   2      a gate follows its driver buffer; design repair   insertion 3.078 ns          kept; overflow 2,181 tracks, 15 pins past
          25% inside the limits before routing                                          limits by the flow at the end
   3      the mended RTL (F1 to F4), settings of trial 2    sign-off setup +0.279,      crossings and constrained pass; 4 slew pins
                                                            hold +0.108; insertion      (2.597 ns) and 1 load pin (320.2 fF) over;
                                                            3.294 ns                    overflow 2,007 tracks on 621 edges
   4      the flow's SDC at 90% of the slew and load        flow setup -1.134 ns,       dropped: a design-wide limit replaced the
          limits; unit taps on the nearest trunk cell       279 pins past limits        larger cells' own, higher limits
   5      trial 3 with unit taps on the nearest trunk       image processor branch      dropped (+0.33 ns)
          cell alone                                        3.551 ns at the tree step
   6      trial 3 with a relay buffer halfway to a far tap  image processor branch      dropped (+0.06 ns)
                                                            3.273 ns at the tree step
   7      trial 3 with a last limit repair after routing    sign-off setup +0.327 ns;   1 load pin over (330.9 fF), on a buffer that
          (one round)                                       slew pins pass              the repair sized on estimated wires
   8      the limit repair in up to three rounds            sign-off setup +0.327,      electrical passes; signed-off layout
                                                            hold +0.108; insertion
                                                            3.294 ns
   =====  ================================================  ==========================  ============================================

Trial 1 found why 72 scan inputs after the spare flip-flops were timed in no
mode on the r24 base. With the island gate's GATE tied low, timing analysis
propagates GATE alone through the gate's latch and holds GCLK at 0 even
with SCE at 1, so the spare flip-flops have no clock in shift. A probe on
the placed database showed it (report_constant: GATE 0, SCE 1, GCLK 0).
GATE now takes scan_en too, which changes no function, and the spare and
gate counts trace both pins to the scan enable through repair's buffers.

Trials 3, 7 and 8 found why the routed layout missed the slew and load
limits at sign-off only. Sign-off read the worst slew buffer input at 2.597
ns where the flow's extraction read 2.367 ns, so the flow's routed repair
saw nothing to mend. The last repair step (tools/route_limits.tcl) repairs
with 15% in hand on extracted wires, keeps new buffers inside their channel
fence (the fence script had put one 815 um away) and routes only the
touched nets again. In trial 8 it inserted 4 buffers, resized one in a
second round and routed 17 nets again.

2 Sign-off
==========

The sign-off's report lines are given below, without the lock check, which
passed. The run took 3,275 s and wrote its figures to runs/signoff.csv.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  placement    3 of 3 items passed, 206 s
   PASS  antenna      1 of 1 items passed, 214 s
   PASS  bench        19 of 19 items passed, 242 s
   PASS  grid         7 of 7 items passed, 295 s
   PASS  crossings    26 of 26 items passed, 342 s
   PASS  equiv        6 of 6 items passed, 796 s
   PASS  frozen       2 of 2 items passed, 970 s
   PASS  parasitics   3 of 3 items passed, 1064 s
   PASS  electrical   28 of 28 items passed, 1065 s
   PASS  slack        57 of 57 items passed, 1070 s
   PASS  corners      15 of 15 items passed, 1071 s
   PASS  macros       15 of 15 items passed, 1828 s
   PASS  coverage     3 of 3 items passed, 2092 s
   PASS  lvs          12 of 12 items passed, 2125 s
   PASS  clocks       27 of 27 items passed, 2181 s
   PASS  constrained  26 of 26 items passed, 2181 s
   PASS  exceptions   3 of 3 items passed, 2182 s
   PASS  sdc          33 of 33 items passed, 2182 s
   PASS  power        6 of 6 items passed, 2207 s
   PASS  rtl          7 of 7 items passed, 2263 s
   PASS  drc          3 of 3 items passed, 2409 s
   PASS  gatesim      24 of 24 items passed, 2495 s
   PASS  ir           2 of 2 items passed, 2532 s
   PASS  routing      6 of 6 items passed, 2595 s
   PASS  mutants      2 of 2 items passed, 3275 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabourg_et: 30 passed; not applicable: rebuilt, levels, faults, record

Slack by mode at sign-off is given in the following table.

.. table:: Sign-off slack of release 2.2 (ns)

   =====  ===================  ==================
   Mode   Setup, slow corner   Hold, fast corner
   =====  ===================  ==================
   full   +0.327               +0.108
   low    +2.271               +0.108
   shift  +11.094              +0.108
   =====  ===================  ==================

The worst setup endpoint in FULL is in the fitter's lane 0 (stage[3] to
unit3_hold[56]), against +0.229 ns required and +0.402 ns in release 2.1.
The workload's power in FULL at the typical corner is 18.285 mW against
the specification's 17.6 mW (release 2.1: 17.09 mW). The clock tree takes
7.513 mW of it, with its delay cells, and the flip-flops 5.286 mW
(scripts/power_breakdown.py on the sign-off run). Mutants: 86.7% of the
main draw and 85.0% of the control draw by the locked bench. Survivors 9
(the clock switch's request compare held at 1, in the logic of its
switching flag only) and 29 (the first stage of a threshold load count
synchronizer never reset) are in the release 2.2 RTL and were not traced
to the ports.

3 Project checks
================

The project's own checks on trial 8 are given in the following table.

.. table:: Project checks of release 2.2

   ===============  ==========================================================
   Check            Result
   ===============  ==========================================================
   floorplan        PASSED; starting utilization 62.39% (netlist 62.06%,
                    1,320 spare cells 0.33%); 16,350 of 16,350 scan
                    flip-flops chained
   spare count      PASS: 60 islands, 1,320 cells, worst register 302.7 um
                    from an island centre (limit 320 um)
   gate count       PASS: 16,232 flip-flops, 15,461 behind a gate, none
                    behind two, 120 idle spares apart
   scan shift       PASS
   equivalence      EQUIVALENT, synthesized and routed netlists against the
                    RTL (make equiv-layout)
   clock report     core 2.765 to 3.294 ns in FULL and 2.752 to 3.281 ns in
                    LOW at the slow corner, skew 0.529 ns: insertion misses
                    3.0 ns; clk_smp 1.734 to 1.985 ns, skew 0.251 ns
   frame bench      FRAMES BENCH PASS, 6 of 6 runs on the RTL; FRAMES FAULTS
                    PASS on the RTL of commit 252e9f4
   reset bench      RESET BENCH PASS, 11 of 11 runs on the RTL and on both
                    netlists; RESET FAULTS PASS on the RTL of release 2.1
   gating bench     GATING BENCH PASS, 7 of 7 on the RTL and 21 of 21 on each
                    netlist
   power, LOW       7.689 mW, at most 7.8 mW (make power-low)
   power, FULL      18.285 mW, over the 17.6 mW of specification 6.4
                    (scripts/figure_check.py on the sign-off report)
   xcheck           XCHECK PASS
   hand-off         HANDOFF PASS (make handoff, 588 s); make handoff-check not
                    run
   CI               .ci/run on a clean clone with CI=true and an empty HOME:
                    status 0 after 2,756 s (commit e4ede73) and after 3,079 s
                    (commit cd81e79, the same final DEF MD5 as this run)
   ===============  ==========================================================

4 Open
======

* Core insertion is 3.294 ns in FULL and 3.281 ns in LOW against 3.0 ns. The
  image processor's registers lie in two groups more than a millimetre
  apart, in the corridor and in the east of the south band, and its unit
  gate drives one tree over both from a tap 1.7 mm north of the branch
  buffer that feeds it. That branch is the latest
  of the core, and every other branch is delayed to meet it. The three
  attempts of section 1 (trials 2, 5 and 6) left it over the limit, so it
  stands in signoff/pending with this figure.
* The workload's power in FULL is 18.285 mW against 17.6 mW. Its clock
  tree takes 7.513 mW. The delay cells that balance every branch to the
  late image processor branch above are part of it, but the split between
  them and the rest of the tree was not measured, and no attempt on the
  power alone was made. It stands in signoff/pending.
* Global-route overflow stays at about 2,000 tracks, against 433 in release
  2.1. On trial 1 most of it was vertical, on Metal2, beside the memory
  columns and at the east edge, where the read data of banks 2 and 5 of
  both images go down to the image processor. Detailed routing ends with
  no violation.
