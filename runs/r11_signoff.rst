.. ===========================================================================
.. r11_signoff.rst   Rebuild on a new machine and whole sign-off
.. ===========================================================================

===========================================
r11: rebuild on a new machine, SIGNOFF PASS
===========================================

The commits of runs r08 to r10 were not kept, so the repository was
committed again and the block rebuilt from an empty build folder on a new
machine of the same kind, at commit 5acd530 (RTL 963583e, constraints and
sign-off configuration ba7f365, flow 06a063c). Synthesis gave the same
count as before, and the flow, with its thread count pinned at 8, gave a
final DEF identical to that of r08 to r10:

::

   module              cells  logic_cells  registers  buffers  ties  macros
   cabourg_et         123616       115773      16033     7841     2      14

   0654733b7f634391ec17654527f8077e  6_final.def

The whole sign-off then ran once, alone on the machine, with --record, and
passed in 23 minutes:

::

   PASS  slack        57 of 57 items passed, 531 s
   PASS  gatesim      24 of 24 items passed, 681 s
   PASS  power        6 of 6 items passed, 742 s
   PASS  clocks       27 of 27 items passed, 954 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  routing      6 of 6 items passed, 1126 s
   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  lvs          12 of 12 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 1390 s
   SIGNOFF PASS cabourg_et: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures it wrote to runs/signoff.csv equal those of r10 digit for
digit: setup slack +0.239 ns, hold slack +0.060 ns, power 85.9 mW. The
project's clock report on the same layout, slow corner, is given in the
following table.

.. table:: Clock report, slow corner

   ====  ========================  ======================  ========  ==================
   Mode  CORE insertion, skew      CLK_SMP insertion,      clk_core  Result
                                   skew                    offset
   ====  ========================  ======================  ========  ==================
   full  2.198 to 2.450, 0.252 ns  1.172 to 1.268, 0.096   +0.107    pass (all corners)
   low   2.222 to 2.474, 0.252 ns  1.172 to 1.268, 0.096   +0.107    pass (all corners)
   ====  ========================  ======================  ========  ==================

The test command then ran as CI runs it, on a clean clone of commit
5a3fdc8 with CI=true and an empty HOME, and passed in 29.4 minutes
(.ci/run: "make ci ended with status 0 after 1762 s"). Its layout was again
the same DEF, and every step passed: the bench with coverage and mutants
(mutants 446 s), the reset check, the proofs of the debug read, synthesis
and the layout proved equal to the RTL, the early check in every mode, the
floorplan and scan check (16 chains of 1,001 to 1,002 flip-flops,
starting utilization 62.07%), routing and slack, and the scan shift.

The hand-off views were written from this layout (make handoff, 42 s,
HANDOFF PASS), each Liberty view in a session of its own with one corner
loaded. Not run in this pass: the kit's extra DRC rules, as in r08 to r10,
and timing of the hand-off views against the sign-off figures.

Hand-off views timed
====================

make handoff-check later timed the views of this layout against the slack
run of sign-off and against flat timing. The slack matched within 0.063 ns
in every mode and corner, but the APB input hold arcs of both Liberty
views were optimistic by up to 0.070 ns at the slow corner
(apb_pwdata[21]: view 0.049 ns, flat 0.119 ns), over the 0.050 ns
tolerance.

The APB inputs reach their input buffers over nets of up to 0.31 pF and
about 760 ohm. The view gives the whole net as pin capacitance, so the
sg13g2_buf_4 of the context drives it as a lumped load (0.270 ns on the
falling edge), and the view's hold table adds the net's delay from an ideal
ramp at the pin (0.079 ns) on top. Flat timing drives the RC net from the
same cell and reaches the buffer input in 0.294 ns, as the path report
shows::

  0.2694    0.3593    0.2935    1.3371 v apb_pwdata[21] (in)
            0.4185    0.0000    1.3371 v input17868/A (sg13g2_buf_1)

make handoff now measures that excess for every input, edge and corner
(largest 0.055 ns early, apb_pwdata[21], slow) and corrects the setup and
hold tables with it. The hand-off netlist is also written from the final
database, so it holds the nine antenna diodes on the APB and sample inputs
and the SPEF reads without a warning. Both runs passed (make handoff,
14.6 minutes, HANDOFF PASS; make handoff-check, 5.3 minutes, HANDOFF CHECK
PASS). The worst difference of any port, over both modes, is given in the
following table.

.. table:: Input arcs of the views against flat timing (ns)

   =============  =====  ===========  ==========  ==========  =========  ===========  ==========
   Interface      Arc    Slow before  Slow after  Typ before  Typ after  Fast before  Fast after
   =============  =====  ===========  ==========  ==========  =========  ===========  ==========
   APB inputs     hold   -0.070       -0.019      -0.049      -0.013     -0.033       -0.007
   APB inputs     setup  +0.042       +0.031      +0.043      +0.017     +0.032       +0.010
   sample inputs  hold   -0.015       -0.006      -0.010      -0.006     -0.007       -0.003
   sample inputs  setup  -0.006       +0.009      +0.007      -0.010     -0.005       +0.009
   gaze ready     hold   +0.028       +0.028      +0.017      +0.017     +0.009       +0.009
   gaze ready     setup  -0.002       +0.003      +0.008      +0.009     -0.004       -0.003
   =============  =====  ===========  ==========  ==========  =========  ===========  ==========

The outputs did not change (within 0.003 ns before and after). The
correction is measured with the driving cell of the constraints, so the
views are exact for that driver only. presetn, rst_n and scan_in are not
timed in the check's context and keep their tables as written. The input
arcs of the check now rest partly on the same kind of measurement that
made the correction, so the check of those arcs shows what the port nets
leave after it (the input buffers' slew and the clock), not the net
itself.
