.. ===========================================================================
.. r19_signoff_trials.rst   First sign-off of release 2.0 and its repairs
.. ===========================================================================

=====================================================
r19: first sign-off of release 2.0 and its repairs
=====================================================

Run r19 was the first whole sign-off of the release 2.0 layout (commit
810fe95, final DEF MD5 5c740807ad54a0d695478d5f5b80002c, which a clean
clone rebuilt byte for byte). Every check that ran passed except slack. A
cleanup of stray layout processes on the machine then ended the run after
the static IR drop, so drc, lvs and the record did not run, and the run
took no record. The report lines were these:

::

   PASS  bench        19 of 19 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 541 s
   PASS  equiv        6 of 6 items passed, 598 s
   PASS  crossings    24 of 24 items passed, 683 s
   PASS  frozen       5 of 5 items passed, 1025 s
   PASS  gatesim      24 of 24 items passed, 1701 s
   FAIL  slack        55 of 57 items passed, 1809 s
           fail setup/full/slow_1p08V_125C: -0.013703 ns (at least 0), rst_n to _127711_/A1;
           1 of 33908 endpoints miss, by 0.0137 ns in all
   PASS  clocks       27 of 27 items passed, 2529 s
   PASS  power        6 of 6 items passed, 2550 s
   PASS  mutants      2 of 2 items passed, 2892 s
   PASS  ir           2 of 2 items passed, 2919 s

The failing path runs from the rst_n pin through the power-up reset's OR
and a chain of fourteen buffers, which the flow's repair had strung on a
side branch, to the test input of a reset synchronizer's mux. Sign-off
holds test_mode at 0, so that input ends the path and keeps the 4 ns bound
of the resets. The flow leaves test_mode free and bounds the resets only
at the synchronizers, so it never saw this path. The flow now finds the
twelve test muxes from the synchronizers' last stage, cuts their test input
from the output as test_mode 0 does, and sets the 4 ns bound on it
(flow/cts_post.tcl).

That change moved the flow's repairs, and sign-off's slack check on the new
layout failed on setup in the fitter's solver instead. The clock of the
solver's registers passes two gate levels (3.78 ns), so the 5% derate on
the part of the launch and capture clocks that they do not share takes
0.33 ns of a path of 7.35 ns. The flow repairs setup with a margin over its
own estimate, and that margin was raised, as given in the following table
(sign-off's slack check, slow corner, full).

.. table:: Setup of the release 2.0 layout against the flow's margin

   =========================  =============  ======================  =========================================
   Layout                     Flow's margin  Worst setup, full       Worst path
   =========================  =============  ======================  =========================================
   r19 (810fe95)              0.1 ns         -0.0137 ns (1 end)      rst_n to a reset test mux
   reset bound added          0.1 ns         -0.241 ns (16 ends)     solver products to returned
   reset bound added          0.3 ns         -0.067 ns (1 end)       solver k to work
   reset bound added          0.45 ns        slack PASS (57 of 57)   .
   =========================  =============  ======================  =========================================

The gate count passed on each of these layouts: 15,293 of the 16,038
flip-flops are behind a gate. The power of the workload in FULL was
16.3 mW on the r19 layout.
