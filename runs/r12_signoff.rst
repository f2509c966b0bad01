.. ===========================================================================
.. r12_signoff.rst   Closure sign-off with the outline goal
.. ===========================================================================

=================================================
r12: closure sign-off with the outline goal, PASS
=================================================

Run r12 signs off the layout of commit 1a39057 against the locked limits
that now hold the outline goal (die area at most 6,400,000 um2). Since r11
the testbench gained the COMMIT windows of reset_apb and the sweep of edge
list reads in apb_debug, and the RTL gained concurrent assertions of the
memory enable rule and of the ellipse stage's product requests. The
assertions leave the synthesized netlist unchanged, byte for byte (MD5
92780216a1e77b64a4b11bb2c5b4608a), and the layout make include now keeps the
layout stages when the netlist and constraints are unchanged in content, so
the final DEF is that of r11 (MD5 0654733b7f634391ec17654527f8077e). No
constraint or layout script changed, so no ECO stage was needed.

1 Sign-off
==========

The whole sign-off ran once with --record, beside other work, and passed
in 53 minutes:

::

   PASS  bench        19 of 19 items passed, 173 s
           note: the runs took 101 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        57 of 57 items passed, 1321 s
   PASS  gatesim      24 of 24 items passed, 1701 s
   PASS  power        6 of 6 items passed, 1845 s
   PASS  rtl          7 of 7 items passed, 2272 s
           note: not a full proof: 1460 of 51934 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2350 s
   PASS  mutants      2 of 2 items passed, 3061 s
   PASS  drc          3 of 3 items passed, 3199 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cabourg_et: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   goals die_area_um2: 6.3105e+06 (at most 6.4e+06)
   mutants all: 96.667 % (at least 85), 29 of 30 caught
   mutants control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)

The sixteen figures it wrote to runs/signoff.csv equal those of r11 digit
for digit. The LOW power comes from the power check alone with the low run's
activity in mode low (make power-low) on the same layout. The figures
before and after are given in the following table.

.. table:: r11 and r12

   ==============================  ====================  ====================
   Figure                          r11                   r12
   ==============================  ====================  ====================
   setup, slow (full / low)        +0.239 / +1.201 ns    +0.239 / +1.201 ns
   hold, fast (every mode)         +0.060 ns             +0.060 ns
   power, FULL (workload)          85.9 mW               85.9 mW
   power, LOW (low run)            not measured          27.2 mW  
   IR drop, VDD / VSS              0.126% / 0.114%       0.126% / 0.114%
   die area, goal 6,400,000 um2    6,310,483 um2         6,310,483 um2, pass
   mutants, all / control          96.7% / 85%           96.7% / 90%
   bench runs, all together        34 s                  101 s
   whole sign-off                  23 min                53 min
   ==============================  ====================  ====================

The control mutants rose because reset_apb now catches the apb_regs mutant.
The bench took three times as long, mostly from machine load (the same
runs took 63 to 80 s in other checks of the day) and in part from the new
windows of reset_apb and the sweep of apb_debug.

2 Own checks
============

The project's clock report (make clock-report) on the final layout passed
at every corner. At the slow corner CORE reached its 14,046 sinks in 2.198
to 2.450 ns (skew 0.252 ns) in full and 2.222 to 2.474 ns in low, CLK_SMP
its 1,272 sinks in 1.172 to 1.268 ns (skew 0.096 ns), and clk_core left
0.107 ns after the gaze registers' mean. The floorplan and scan check
passed with 16 chains of 1,001 to 1,002 flip-flops, 4 lockup latches and a
starting utilization of 62.07%. The scan shift and the four-state reset
check of this layout run in the CI trial and the release run that follow
this record.

3 Worst endpoints
=================

make endpoints, on the sign-off run's own parasitics, reproduces the
sign-off slacks (+0.239, +1.201 and +0.060 ns). The ten worst endpoints of
each mode fall into the classes given in the following table.

.. table:: Worst endpoints by class

   ======  ====================================  =======  ============================================  ==========================================
   Mode    Class                                 Slack    What dominates                                What would widen it
   ======  ====================================  =======  ============================================  ==========================================
   full    FIFO read register to image B's       +0.239   7 stages, 6.2 ns of them in four weak         size up or buffer the four cells, or
           bank enable (setup)                            cells (nand2_1, nor3_1, inv_1) that drive     place the FIFO read register beside the
                                                          nets across the corridor                      binner's channel
   full    fitter lanes, stage[3] to e_term3     +0.336   40 to 48 stages; capture leaf 0.22 to 0.25    useful skew on the lanes' capture leaves,
           and unit3_hold (setup, 8 of 10)       to       ns earlier than launch                        or one more register in the quartic term
                                                 +0.363
   full    fitter solver, term to addend_reg     +0.337   27 stages, the same skew                      the same
   low     clock switch reset to hi_copy         +1.201   recovery at the falling edge of clk_hi;       a stronger driver of the reset net
           (recovery)                                     0.8 ns in two weak cells
   low     rst_n and presetn to the reset        +2.10    the 4 ns bound of their nets, 9 to 12         none needed
           synchronizers (max delay)             to       buffer stages
                                                 +2.35
   all     edge list queue to image B's          +0.060   scan chain link through the capture flop's    order the chains within each unit, or a
           capture register (hold, 2 of 10)      +0.067   scan input, 1 stage; capture 0.28 ns later    hold margin of 0.1 ns on scan links
                                                          than launch across units
   all     fitter lane value5 to g_sum (hold,    +0.064   2 stages of 0.19 to 0.21 ns against 0.2 ns    delay cells on these short paths
           5 of 10)                              to       of skew
                                                 +0.073
   all     line buffer data to its macro         +0.064   the macro's hold requirement of 0.33 ns       a hold margin of 0.1 ns on macro inputs
           (hold)
   ======  ====================================  =======  ============================================  ==========================================

In shift the hold endpoints are the same as in full, timed against
scan_clk; the clk_smp group follows at +0.136 ns (FIFO entries, 1 stage).
Eight endpoints are listed in shift, because the ten paths of its one path
group end on eight registers.

4 Not run
=========

The kit's extra DRC rules were left out, as in every run of this size.
The long sweeps of edge list reads (tb/README.rst, section 4.2) were run by
hand, not by sign-off.
