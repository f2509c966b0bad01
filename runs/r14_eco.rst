.. ===========================================================================
.. r14_eco.rst   Functional ECO of the presetn reset change
.. ===========================================================================

==================================================
r14: functional ECO on the release 1.0 layout
==================================================

Run r14 applied eco/01_rule_assertions.patch (MD5 6a9ced82) and
eco/02_presetn_reset.patch (MD5 1800566b) to the routed database of release
1.0 with the ECO stage of commit 147a06d (eco/README.rst):

::

   make eco PNR_THREADS=8 THREADS=8
   make eco-equiv THREADS=4
   make scan-shift PNR_VARIANT=eco THREADS=4
   make eco-picture

make eco-start confirmed the 79 frozen inputs against eco/release_1.0.md5,
and its rebuild of the release from the committed sources gave the release
DEF again (MD5 0654733b7f634391ec17654527f8077e). The patched RTL
synthesized to 123,421 cells (115,344 logic, 16,035 registers), two
registers more than the release. The comparison found the two flip-flops
of u_clock_ctrl.u_apb_power_reset new, none removed, and 396 changed
register inputs: 241 reset pins that move from presetn to the new reset
and 155 data inputs of the APB transfer logic.

A clean clone of commit dfcd351 with an empty build folder ran make eco
(PNR_THREADS=4, THREADS=4) in 15.6 minutes: it rebuilt the release with the
same DEF and wrote the same ECO DEF, byte for byte (MD5
9207dc15c832cab32ba90505ccc9a9f3), with the same figures.

1 Figures
=========

The figures of make eco (build/eco/record/figures.txt) are given in the
following table. Fillers are counted apart; 87 of those added stand where a
filler of another width stood before.

.. table:: ECO figures

   ========================  ======================================
   Figure                    Value
   ========================  ======================================
   cells added               530 logic (403 copied, 2 registers,
                             158 from repair, less those it merged),
                             1,248 fillers
   cells removed             479 logic (swept), 1,306 fillers
   cells moved               0
   cells resized             0 logic
   nets rerouted             1,044
   router violations         259, 13, 3, 0; 3 antenna violations
                             mended with one more detailed route
   ========================  ======================================

Both new flip-flops hang on clknet_leaf_117__000869_ (now 7 loads) and went
into chain 15 at places 275 and 276, stage1 before
u_apb_regs.staged_core[17], with stage2 after it. Chain 15 now has 1,003
flip-flops. The new cells are drawn in runs/pictures/eco_cells.png (written
by make eco-picture, the release on the left): most of them lie in the
corridor south of the stack, where the APB registers are, with the reset
tree's buffers reaching the clock switch at the south edge.

2 Checks
========

The check on fresh vectors found the final database equal to the new
netlist at all 51,981 points. The equivalence checker proved the patched
RTL equal to its netlist and that netlist equal to the routed one (exit 0
for both). The scan shift passed through all 16 chains (SCAN
SHIFT PASS, 16,033 flip-flops). Sign-off ran on a scratch configuration
outside the repository (files at the ECO's results, design at a copy of
design.json with the patched sources, [frozen] with the release DEF as its
start):

::

   PASS  antenna      1 of 1 items passed, 287 s
   PASS  frozen       7 of 7 items passed, 456 s
           note: placement: frozen.except allows 479 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  electrical   28 of 28 items passed, 698 s
   PASS  slack        57 of 57 items passed, 700 s
   PASS  clocks       27 of 27 items passed, 1434 s
   PASS  routing      6 of 6 items passed, 2171 s

A second run checked the netlist against the new synthesized one and the
new reset synchronizer's structure:

::

   PASS  structure    7 of 7 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 125 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  crossings    24 of 24 items passed, 160 s

A third run checked the layout and the RTL:

::

   PASS  placement    3 of 3 items passed, 113 s
   PASS  grid         7 of 7 items passed, 232 s
   PASS  macros       15 of 15 items passed, 306 s
   PASS  rtl          7 of 7 items passed, 2158 s
           note: not a full proof: 1464 of 51940 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 2903 s
   PASS  drc          3 of 3 items passed, 3191 s

The frozen check kept ports, pins, pin order, outline, placement and the
clock tree, with the 479 swept cells and the two new flip-flops as its
exceptions. The worst slacks of sign-off against release 1.0 (r13) are
given in the following table. The budget is 2% of the period: 0.156 ns in
full and 0.625 ns in low.

.. table:: Worst slack, release 1.0 and r14 (ns)

   =====  ======  ==================  ==================  ==================
   Mode   Corner  Setup or recovery   Hold or removal     Change
   =====  ======  ==================  ==================  ==================
   full   slow    +0.239 / +0.229     +0.256 / +0.256     -0.010 setup
   full   typ     +1.390 / +1.389     +0.120 / +0.120     0.000
   full   fast    +1.775 / +1.775     +0.060 / +0.060     -0.000 hold
   low    slow    +1.201 / +1.195     +0.256 / +0.256     -0.006 recovery
   low    typ     +2.172 / +2.169     +0.120 / +0.120     -0.003
   low    fast    +2.710 / +2.708     +0.060 / +0.060     -0.000
   shift  slow    +13.113 / +11.872   +0.256 / +0.256     -1.242 setup
   shift  typ     +15.490 / +14.792   +0.120 / +0.120     -0.698 setup
   shift  fast    +16.778 / +16.365   +0.060 / +0.060     -0.413 setup
   =====  ======  ==================  ==================  ==================

The worst setup path in full stays the release's
(u_smp_fifo.rd_data[27] to u_binner.u_image_b.port_enable[3]), 10 ps later,
with no ECO cell on it; rerouted wires near the corridor are the likely
cause, which was not traced. The new reset synchronizer's presetn paths
have +1.275 ns of recovery in low at the slow corner, and the new path from
presetn through eco_cell_305 +1.577 ns of setup. In shift the worst path
is now apb_paddr into apb_prdata[1], 40 ns period, through the copied read
logic.

3 First trials
==============

The first trial took signatures in one pass of 32,768 vectors and placed
the new flip-flops on their clock leaves' drivers. It reused 21 nets of the
APB read decode that differ from the new netlist's in about one vector of
16,000, and 32 apb_prdata data inputs came out wrong. The check on fresh
vectors found the 32 inputs, and the equivalence checker named the same
points and ended undecided (exit 2). Eight passes cured it, and also
found five changed data inputs that the single pass had taken for
unchanged. Sign-off on that layout passed routing (6 of 6 items) and slack,
but gave +0.535 ns of recovery in low at the slow corner on the presetn
path of the new synchronizer, 1.4 mm of buffered wire from the presetn gate
at the clock switch: 0.666 ns below release, over the budget of 0.625 ns.
With each new register kept within 150 um of its leaf but towards its
logic, the same path has +1.275 ns.

4 Open
======

Sign-off's lock, design, bench, coverage, mutants, gatesim, size, power,
ir, corners, parasitics, sdc, constrained, exceptions and record checks
were not run in this run, and no whole sign-off run was made; the
testbench patch (eco/03) did not exist yet. Run r15 made the whole
sign-off of the same layout with that patch. The
setup repair of the ECO's new nets ended, by its own estimates, with a
worse slack on fitter endpoints that it cannot touch (-0.086 ns against
+0.009 ns at its start, with the margin of 0.1 ns); sign-off shows no such
loss, and the cause was not traced.
