.. ===========================================================================
.. README.rst   Functional ECO on the release 1.0 layout
.. ===========================================================================

=======================
Cabourg-ET ECO stage
=======================

1 ECO stage
===========

A change asked for as an ECO leaves the frozen design as it is. The RTL,
constraints, flow and synthesis script of release 1.0 still rebuild the
release database, and the change stands in this folder as patches of the
RTL (and of the testbench) and as a script that edits that database. The
stage applies the patches to a copy of the sources, synthesizes the copy
with the unchanged synthesis script, compares the two synthesized netlists,
copies the changed logic into the routed release database, and places,
repairs and routes only what it added. The result is a flow variant,
``eco``, with the files that the flow's final stage writes.

The files of the folder are listed in the following table.

.. table:: Files

   ====================  ==========================================================
   File                  Content
   ====================  ==========================================================
   NN_*.patch            changes of the RTL and testbench, applied in name order
   release_1.0.md5       MD5 of every frozen input at release 1.0 (commit 89d5502)
   manifest.sh           writes and checks release_1.0.md5
   cone_patch.py         compares the netlists and writes the patch of the database
   dump_netlist.tcl      connectivity and places of a database, for cone_patch.py
   common.tcl            marks of new cells and touched nets, room, legalization
   patch.tcl             step 1, the logic patch and the sweep
   place.tcl             step 2, placement, clock pins and scan
   scan_insert.tcl       new scan flip-flops into the existing chains
   repair.tcl            step 3, design rules, setup and hold of the new nets
   route.tcl             step 4, incremental global route, detailed route, antennas
   fill.tcl              step 5, fill and supply connections
   figures.py            cells added, removed and moved, nets rerouted, slack
   picture.py            the ECO's cells drawn over the layout
   ====================  ==========================================================

2 Use
=====

The targets are given in the following table. They run in this order, and
``make eco`` runs the first three itself. Each step of the stage saves its
database in the variant's results (eco_0_start to eco_4_route, then
6_1_fill), and make restarts from the first step whose script or input
changed.

.. table:: Make targets

   ===================  =============================================================
   Target               Result
   ===================  =============================================================
   make eco-source      build/eco/src: rtl/, tb/, constraints/ and design.json with
                        every eco/*.patch applied; stops on a patch that does not
                        apply cleanly
   make eco-synth       build/eco/synth: netlist, synthesis stages and cell count of
                        the patched RTL, as make synth
   make eco-start       checks the frozen inputs against release_1.0.md5, then make
                        synth and make layout-final build or confirm the release
   make eco             the ECO stage; prints and saves build/eco/record/figures.txt
   make eco-equiv       the patched RTL proved equal to its netlist, and that netlist
                        to the ECO's routed one
   make eco-picture     build/eco/eco_cells.png, the release layout beside the ECO's
   ===================  =============================================================

The variables are those of the layout flow (PNR_THREADS for the steps), and
ECO_DIR (build/eco) and ECO_VARIANT (eco), which let a trial run beside the
last result. The records of each step are written to build/eco/record.

3 Method
========

3.1 Comparison
--------------

No tool computes the patch. Every net of the release netlist, of the new
netlist and of the database's own netlist gets a signature, its values over
random vectors, with the cell functions from the Liberty file, scan_en held
low and the outputs of flip-flops, clock gates and memories taken as free
inputs named after their instance. Register names match between the three
netlists; gate and net names do not. The inputs of registers, clock gates
and memories and the output ports are the points that are compared. A point
whose signature differs between the release and the new netlist is
changed, and registers found in only one of them are added or removed.

The release netlist must agree with the database at every point before a
patch is written, which shows that the signatures read the database as
synthesis wrote it. Signatures are taken in eight passes of 32,768 vectors,
and two nets are equal only if they agree in every pass. A single pass was
not enough: in the first trial it took 21 nets of the APB read decode for
equal to nets that differ in about one vector of 16,000, and 32 inputs of
apb_prdata came out wrong. Once the stage has run, the final database is
compared with the new netlist again, on eight passes of other vectors, and
the stage stops if any point differs. The equivalence checker gives the
proof (make eco-equiv).

3.2 Patch
---------

For each changed point, the cone of the new netlist is copied backwards from
the point. A net whose signature some database net already has is taken from
the database and ends the copy there. Buffers are not copied: their loads
join the buffered net, and repair builds its tree where the loads are. A net
that is 0 or 1 in fewer than 16 vectors of the first pass is never taken
from the database, since its signature says too little. New registers are
created as the scan flip-flop that the flow swaps in for their type. The
gates that the patch leaves without loads are swept, back through their
inputs, and so is the presetn buffer tree that the moved registers leave.

3.3 Placement, clock and scan
-----------------------------

A new cell aims at the mean of the nets that it connects. A new register
first takes a leaf of its clock's tree, the nearest to its logic among the
leaves of registers that share its clock in the new netlist that have room
under the fanout limit of 8. It then aims at its logic, but no further than
150 um from that leaf's driver. Two new registers connected to each other
share a leaf where it has room for both. Placing the new reset
synchronizer on its leaf's driver had left 1.4 mm of buffered wire between
the presetn gate and its reset pins, and +0.535 ns of recovery slack in
mode low. Each cell takes the
nearest run of filler cells wide enough for it, and only the fillers under
it are removed. Every unchanged cell is locked while detailed placement
legalizes the new ones, and placed again after it.

A new scan flip-flop joins the chain where the flow's stitching rule
(flow/scan_stitch.tcl) would put it among the flip-flops of its clock root:
after the one that precedes it on the Hilbert curve, or before it where a
synchronizer's first stage would otherwise end a run of its root. Every
other chain keeps its order. place.txt records the chain and place of each.

3.4 Repair and routing
----------------------

For the repair step every net and cell that the patch did not make or touch
is kept from repair, and what repair adds is new in turn. Design rules are
repaired first, which builds the new reset net's buffer tree, then setup
and hold with the flow's margins (0.1 and 0.15 ns). The route step restarts
the global router incrementally, takes the wires off every touched net,
routes those nets, runs the detailed router on the whole die, and repairs
antennas with a further detailed route up to three times. Fill, supply
connections and the flow's own final report and GDS (make do-6_report
do-gds on the variant) follow.

4 Weaknesses
============

* The signatures are random vectors, not a proof. A net that differs from a
  database net in fewer vectors than the passes can see would be reused
  wrongly. The check on other vectors and the equivalence checker stand
  against it, and neither is part of make eco's pass or fail beyond the
  check on other vectors.
* Scan insertion follows the stitching rule by the cells' places after the
  release was routed, not at the time of stitching, so it is the rule's
  nearest place, not necessarily the place a full restitch would choose.
  Chains grow by one flip-flop each for new registers, and the balance of
  the chains is not restored.
* Filler cells removed for new cells and the filler of other widths put
  back around them count as removed and added cells.
* A new register that drives a fenced channel would join the channel's
  group only by its loads, with no check that its room lies inside the
  channel.
