.. ===========================================================================
.. r08_signoff.rst   Whole sign-off of the closed layout
.. ===========================================================================

============================================
r08: whole sign-off of the closed layout
============================================

The RTL frozen at 8dc074f was synthesized (123,616 cells) and taken
through the flow of 3ea767d to a routed GDS with no router violation, and
the whole sign-off ran on it in 33 minutes with --record. Every check
passed but one:

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  crossings    21 of 24 items passed
         unlisted/full: u_binner.frozen (clk_hi) to u_apb_regs.u_frozen_sync.stage1 (pclk)

The crossings entry of STATUS.FROZEN still named the two state registers
that the flag was once decoded from; since 58ff065 the binner registers the
flag, and the entry now names that register (4b79f7e). The run that
follows the fix re-checks everything on the same layout. The main figures
of this run are given in the following table.

.. table:: Figures of r08

   ==============================  ===============================================
   Figure                          Value
   ==============================  ===============================================
   setup slack, slow               +0.239 ns (full), +1.201 ns (low), +13.113 ns (shift)
   hold slack, fast                +0.060 ns in every mode
   core clock latency, skew        2.315 ns (worst, low), 0.365 ns (sign-off's skew)
   clock-pin slew, typical         65.7 ps
   port skew                       0.137 ns
   power, workload                 85.9 mW (clock 23.2, sequential 57.6, macros 3.5)
   static IR drop                  0.126% (1.5 mV), fed over 31 TopMetal2 pin shapes per rail
   die, core                       2,820.0 x 2,237.8 um (6.31 mm2), 2,759.5 x 2,177.3 um
   logic cells, registers          115,773, 16,033
   utilization, placed             68.6%
   wire length                     7.59 m, 1,069,970 vias
   coverage                        98.1% of lines, 97.5% of branches
   mutants caught                  96.7% of all, 85% in control logic
   result latency, worst           24,276 core cycles
   ==============================  ===============================================

The drop is fed over the block's own supply pins on TopMetal2, as the chip
grid will feed it; the share that the chip's grid adds above the block is
the integrator's (specification, section 6).
