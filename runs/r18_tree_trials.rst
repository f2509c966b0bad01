.. ===========================================================================
.. r18_tree_trials.rst   Clock tree trials of the gated netlist
.. ===========================================================================

==============================================
r18: clock tree trials of the gated netlist
==============================================

Run r18 placed the first gated netlists of release 2.0 and built their
clock trees five times, to find how the tree scripts serve two levels of
gates. The netlists were trial versions of the 2.0 RTL before the review's
fixes (99 gates without the image processor's, then 117 gates with it,
111,000 cells), placed by the release 1.1 flow on a die of their own
utilization, so the layouts differ from the release layout in outline but
not in the trees' structure. Every figure below is the slow corner in full
with placement parasitics right after the tree step, read in a session of
its own with the full mode's constraints (the clock report's method).

The stock tree scripts of release 1.1 gave every gate a buffer of its own
and a tap of its own on the trunk, and the builder balanced each net alone.
Registers behind two gate levels then came about 1.0 ns after the
registers beside the gates, and the builder's tree under a unit gate had
up to nine levels (1.31 ns from the gate to its fine gates), because the
unit gate's sinks spread over the whole unit. The attempts are given in the
following table.

.. table:: Clock tree trials (slow corner, full, after the tree step)

   =======  =====================================================  ===================  ==========
   Attempt  Change                                                 Registers (ns)       Delay cells
   =======  =====================================================  ===================  ==========
   1        release 1.1 scripts, a buffer behind every gate        2.33 to 3.34         .
   2        gates drive the builder's trees, leaves padded to      2.22 to 3.25         2,003
            0.25 ns of the latest register
   3        trees built from the bottom up, sinks padded to the    2.96 to 4.30         283
            deepest gate beside them before their net is built
   4        as 3, with the unit gates' trees built by halving      2.96 to 4.36         283
            their sinks
   5        as 4, with registers, gates and memory pins in leaves  3.27 to 3.71 (image  344
            of their own, each leaf padded once every tree         processor tap)
            stands
   =======  =====================================================  ===================  ==========

Attempt 2 padded every leaf that came early, 894 of them, also those
behind shallow gates, and left the registers that share a leaf with gates
where they were. Attempts 3 and 4 measured a gate's latency before the net
above it had a tree, when the gate's input slew was that of an unbuffered
net, so the registers beside it got too long a delay (the gaze port's
registers came 1.1 ns after its gated ones), and the taps were then padded
to that. Attempt 5 measures each leaf once every tree stands, so the
registers of a tree end within 0.45 ns of each other.

Attempt 5 is the method of the release flow (flow/cts_post.tcl). It leaves
the skew within its limit but the insertion over it: the deepest branch,
the image processor's, needs 1.3 ns from clk_hi to its tap, a unit gate,
four levels of the unit's tree, a fine gate and that gate's tree. The
release layout's figures stand in its run record.

The hold and setup figures of these trials were not judged, since their
netlists and outlines were not the release's.
