.. ===========================================================================
.. r05_tree.rst   Designed clock tree and the first routed layout
.. ===========================================================================

=============================================
r05: designed clock tree, first routed layout
=============================================

The stock tree builder gave the core 2.45 to 3.74 ns of insertion delay and
1.29 ns of skew (r03). The tree was then designed step by step, each step
judged after the tree stage on the same placement. The figures are given in
the following table (mode full, slow corner, as the project's clock report
measures them).

.. table:: Core tree steps

   ====  ====================================================  ============  =====
   Step  Change                                                Core (ns)     Skew
   ====  ====================================================  ============  =====
   t0    stock builder                                         2.90 to 3.90  1.00
   t1    clock sources moved beside the clock pins             2.56 to 3.41  0.85
   t2    t1 and a skew bound on the builder                    3.18 to 3.57  0.39
   t5    trunk, taps and delay cells; builder's channel trees  2.45 to 3.07  0.62
   t7    capture-gate trees built by script                    2.24 to 2.59  0.35
   r05   channel station trees; overshooting delays removed    2.24 to 2.41  0.18
   ====  ====================================================  ============  =====

At global route the core arrived at 2.285 to 2.498 ns (skew 0.213) from
clk_hi and 2.346 to 2.559 ns from clk_lo, clk_smp at 1.290 to 1.367 ns
(skew 0.077), and clk_core within 0.118 ns of the gaze registers' mean. The
largest clock-pin slew at the typical corner was 54 ps.

With the tree and the fence rule of r04, the netlist of commit 8ab210c
(one reset synchronizer per unit) placed and routed globally with WNS 0.000
ns in mode full and an overflow of 3,073 against the derated capacity, none
against the real tracks. Detailed routing then finished in under five
minutes with no violation and no antenna violation:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   finish report_wns   wns max -0.02

The flow's own final report (test inputs free) gave -0.02 ns; the whole
sign-off of the next run (r06) times the three modes.
