.. ===========================================================================
.. r20_signoff.rst   Release 2.0 from a clean clone, sign-off with record
.. ===========================================================================

=========================================================
r20: release 2.0 from a clean clone, sign-off with record
=========================================================

Run r20 built release 2.0 from a clean clone of commit 8a037d0 with an
empty build folder and ran the whole sign-off with the record:

::

   make layout-final THREADS=3 PNR_THREADS=3
   make signoff SIGNOFF_FLAGS=--record THREADS=10

The build took about 25 minutes beside other work, and its final DEF (MD5
3169b3ab96211d3df6e610a93c7708e0) is the one that CI built from the same
commit with eight threads. The pending list of the later commit, which
names the misses below, was in the clone's signoff/pending during the run.
The report lines were these (the lock check, not applicable in this
checkout, is left out):

::

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 123 s
   PASS  bench        19 of 19 items passed, 357 s
   PASS  coverage     3 of 3 items passed, 621 s
   PASS  equiv        6 of 6 items passed, 714 s
   PASS  crossings    24 of 24 items passed, 748 s
   PASS  frozen       5 of 5 items passed, 1118 s
   PASS  placement    3 of 3 items passed, 1176 s
   PASS  antenna      1 of 1 items passed, 1422 s
   PASS  grid         7 of 7 items passed, 1521 s
   PASS  parasitics   3 of 3 items passed, 1693 s
   PASS  electrical   28 of 28 items passed, 1706 s
   PASS  gatesim      24 of 24 items passed, 1846 s
   FAIL  slack        56 of 57 items passed, 1921 s
           fail setup/full/slow_1p08V_125C: -0.1138 ns (at least 0), u_fitter.u_solver.term[0]$_DFFE_PP0P_/Q to u_fitter.u_solver.addend_reg[41]$_DFF_P_/
   PASS  corners      15 of 15 items passed, 1934 s
   PASS  power        6 of 6 items passed, 2288 s
   PASS  exceptions   3 of 3 items passed, 2530 s
   FAIL  clocks       24 of 27 items passed, 2532 s
           fail slew/full/typ_1p20V_25C: 166.33 ps (at most 150), u_smp_fifo.rd_data[10]$_DFFE_PP_/CLK; 6 of 16042 pins over
           fail slew/low/typ_1p20V_25C: 166.33 ps (at most 150), u_smp_fifo.rd_data[10]$_DFFE_PP_/CLK; 6 of 16042 pins over
           fail slew/shift/typ_1p20V_25C: 166.33 ps (at most 150), u_smp_fifo.rd_data[10]$_DFFE_PP_/CLK; 6 of 16042 pins over
   PASS  constrained  26 of 26 items passed, 2532 s
   PASS  sdc          33 of 33 items passed, 2534 s
   PASS  macros       15 of 15 items passed, 2664 s
   PASS  ir           2 of 2 items passed, 3080 s
   PASS  rtl          7 of 7 items passed, 3239 s
   PASS  routing      6 of 6 items passed, 3345 s
   PASS  mutants      2 of 2 items passed, 3596 s
   PASS  lvs          12 of 12 items passed, 3904 s
   PASS  drc          3 of 3 items passed, 4097 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cabourg_et (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, rebuilt, levels, faults, record

1 Timing
========

The sign-off's worst slacks by mode and corner are given in the following
table, beside those of release 1.1 (r16).

.. table:: Worst slack of release 2.0 (ns)

   ======  =====================  =====================  ========================
   Mode    Setup, slow corner     Hold, fast corner      Release 1.1 setup, hold
   ======  =====================  =====================  ========================
   full    -0.114                 +0.087                 +0.229, +0.060
   low     +1.416                 +0.087                 +1.195, +0.060
   shift   +12.249                +0.087                 +11.872, +0.060
   ======  =====================  =====================  ========================

Four endpoints miss setup in full, all in the fitter's solver (term and k
to addend_reg and work), by 0.243 ns in all. These paths of about 7.3 ns
run between registers behind two gate levels, whose clocks of 3.8 ns lose
about 0.33 ns to the 5% derate on their unshared parts. The flow repairs
setup with 0.45 ns in hand over its own estimate (run r19), which closed a
build that kept the placement of a 0.1 ns margin but not this clean build.
Hold has more margin than in release 1.1 (+0.087 against +0.060 ns).
The sample inputs' hold, the gaze port's
budgets and the memory margins all met.

Six clock pins see 166 ps of slew at the typical corner against 150 ps,
the worst on the FIFO's read register: a leaf group of a halved core tree
drives them over a long wire.


2 Clock trees
=============

The project's clock report on the final layout, with the flow's
extracted parasitics, gave the figures of the following table.

.. table:: Clock trees of release 2.0 (slow corner)

   ========  ============  ======================  ===========  ===================================
   Mode      Tree          Insertion (ns)          Skew (ns)    Release 1.1 (r15)
   ========  ============  ======================  ===========  ===================================
   full      core          3.257 to 3.890          0.633        2.20 to 2.45 ns, 0.25 ns
   low       core          3.306 to 3.939          0.633        2.22 to 2.48 ns, 0.25 ns
   both      clk_smp       1.809 to 2.228          0.418        1.17 to 1.27 ns, 0.10 ns
   ========  ============  ======================  ===========  ===================================

The insertion misses its 3.0 ns and the skew its 0.6 ns by 0.033 ns; a
clock pin of the FIFO's read register sees 0.167 ns of slew at the typical
corner against 0.150 ns. clk_core arrives 0.101 ns before the gaze
registers' mean, within the 0.3 ns allowed, and every memory clock pin
leads its capture registers. All four stand in signoff/pending.

3 Clock gating and power
========================

The gate count of the routed netlist is given in the following table.
Every ungated flip-flop falls into a class of specification 6.3.4
(GATE COUNT PASS).

.. table:: Flip-flops behind clock gates, release layout

   ================  ==========  ========  =========  ========  ========  =========
   Unit              Flip-flops  Fine      Unit gate  Both      Ungated   Gated (%)
   ================  ==========  ========  =========  ========  ========  =========
   u_apb_regs        1366        1182      0          0         184       86.5
   u_binner          1491        1408      0          0         83        94.4
   u_clock_ctrl      38          0         0          0         38        0.0
   u_fitter          8982        0         96         8885      1         100.0
   u_gaze_tx         939         0         85         853       1         99.9
   u_image_proc      2256        376       532        1344      4         99.8
   u_smp_fifo        511         457       0          0         54        89.4
   u_smp_frontend    455         75        0          0         380       16.5
   total             16038       3498      713        11082     745       95.4
   ================  ==========  ========  =========  ========  ========  =========

The power of the workload in FULL at the typical corner, split by
scripts/power_breakdown.py, is given in the following table beside the
totals of release 1.1 (run r17).

.. table:: Power of release 2.0 in FULL, workload (mW)

   ==============  ==========  ===========  ==========  ======  ======  ======  ===========
   Unit            Clock tree  Clock gates  Flip-flops  Logic   Macros  Total   Release 1.1
   ==============  ==========  ===========  ==========  ======  ======  ======  ===========
   u_fitter        0.986       0.035        1.089       0.448   0.000   2.558   43.350
   u_image_proc    1.004       0.037        1.050       0.227   0.034   2.351   14.673
   u_binner        1.105       0.095        0.989       0.460   3.322   5.969   9.344
   u_gaze_tx       0.036       0.002        0.007       0.014   0.000   0.059   5.977
   u_apb_regs      0.346       0.013        0.418       0.001   0.000   0.778   5.345
   u_smp_fifo      0.702       0.012        0.833       0.138   0.000   1.684   1.613
   u_smp_frontend  0.453       0.001        0.707       0.170   0.000   1.331   1.341
   u_clock_ctrl    0.115       0.005        0.134       0.022   0.000   0.275   0.215
   clock tree      0.922       0.000        0.000       0.000   0.000   0.922   3.983
   top             0.000       0.000        0.000       0.051   0.000   0.051   0.039
   total           5.668       0.200        5.225       1.530   3.355   15.979  85.880
   ==============  ==========  ===========  ==========  ======  ======  ======  ===========

The fitter, image processor and gaze port fell from 64.0 to 5.0 mW, and
the APB registers from 5.3 to 0.8 mW. The sample path (front end, FIFO and
binner) now draws 9.0 mW, most of the total, since it works on every
sample; its FIFO entries are gated only between writes, and the binner's
macros take 3.3 mW. The 240 Hz frame of 533,333 core cycles, estimated by
the method of run r17, draws 11.8 mW against 84.5 mW for release 1.1. The
netlist has no NOR of the image processor's state bits, so the estimate
takes that unit's busy share of the workload from run r17 (0.1975), whose
testbench and function are the same.


4 LOW power and own checks
==========================

make power-low gave 7.09 mW for the low run in mode low (FIGURE PASS
against 19 mW; release 1.1: 27.2 mW). make xcheck (XCHECK PASS), make
scan-shift (SCAN SHIFT PASS, all 16 chains of 1,002 or 1,003 flip-flops)
and make gate-count (GATE COUNT PASS) passed on this build; make signoff
stops at a failed sign-off, so they were run one by one after it.

5 Not run
=========

A whole sign-off with the release bars against the new record was not
made, for lack of time. The kit's DRC with its extra rules was started on
this layout and had run for over an hour without finishing when this record was written, so its result is not known. The hand-off views were written from this layout
by make handoff (HANDOFF PASS). make handoff-check then failed on one figure: the shift mode's setup of the views at the slow corner, +12.435 ns against sign-off's +12.249 ns, 0.186 ns apart, outside the check's tolerance; every other mode and corner, the port arcs, the SDC files and the supply pins passed (HANDOFF CHECK FAIL).
