.. ===========================================================================
.. README.rst   Metal-only ECO of B1 and B6 on the spare cells
.. ===========================================================================

=======================
Cabourg-ET ECO stage
=======================

1 ECO stage
===========

The ECO stage changes a routed base layout, the RTL of release 2.1 laid
out with the spare cell islands, in metal only. The change is the fix of
design review cases B1 and B6 (*Cabourg-ET block specification*, section
2.4.1), and it stands in this folder as a patch of the RTL of release 2.1.
The stage applies the patch to a copy of the sources and synthesizes the
copy with the unchanged synthesis script. It then finds the register
inputs whose function changes, maps the new logic onto free cells of the
spare islands (*Cabourg-ET block specification*, section 5.4), moves the
pins in the routed base database, and routes the changed nets again. No cell is added, removed or moved,
filler included. The result is the flow variant eco, with the files that
the flow's final stage writes.

The stage runs at commit 57cd058, the last commit whose rtl/ is the RTL of
release 2.1 and whose layout flow builds the base that the patch fits. To
run it, check out that commit in a work tree of its own. Later commits
no longer build its base, because their rtl/ holds the fix, so the stage
is not part of their build or CI. Release 2.2 is laid out from RTL that
holds the fix (*Cabourg-ET release notes*, section 8). In the base of
commit 57cd058 the island gates have GATE tied low, not on scan_en as
section 5.4.1 of the specification gives.

The base database is $(PNR_RESULTS)/6_final.odb of the build in which the
stage runs, so the stage follows any rebuild of the base. The base's RTL,
constraints and flow scripts are not touched.

The files of the folder are listed in the following table.

.. table:: Files

   ================  ============================================================
   File              Content
   ================  ============================================================
   NN_*.patch        changes of the RTL, applied in name order
   spare_patch.py    comparison, mapping onto spare cells, the patch, the check
   netlists.py       Liberty, netlist and database readers, signatures
   exact.py          truth tables of cones, choice of nets, the cell search
   dump_netlist.tcl  connectivity and places of a database
   common.tcl        marks of the touched nets, saves
   patch.tcl         step 1, the pin moves on the base database
   route.tcl         step 2, incremental global route, detailed route, antennas
   figures.py        spare cells used, cells added and moved, nets, slack
   ================  ============================================================

2 Use
=====

At commit 57cd058, ``make layout-final`` builds the base, and the targets
given in the following table run the stage. ``make eco`` makes the
patched copy and its netlist first, and each step saves its database in the
variant's results, so that make restarts from the first step whose input or
script changed.

.. table:: Make targets

   ===============  ================================================================
   Target           Result
   ===============  ================================================================
   make eco-source  build/eco/src with every eco/\*.patch applied, stopping on a
                    patch that does not apply cleanly, and build/eco/design.json
                    for sign-off
   make eco-synth   build/eco/synth, the netlist of the patched copy, as make synth
   make eco         the stage; prints and saves build/eco/record/figures.txt
   make eco-equiv   the patched RTL proved equal to its netlist, and that netlist
                    to the ECO's routed one
   ===============  ================================================================

The steps and their outputs are given in the following table.

.. table:: Steps

   ====================  =====================================================
   Output                Step
   ====================  =====================================================
   eco_0_start.odb       copy of the base's 6_final.odb and .sdc
   start.dump            the start database's connectivity and places
   patch.tcl             spare_patch.py, the pin moves (record/mapping.txt)
   eco_1_patch.odb       patch.tcl, the moves applied
   eco_2_route.odb       route.tcl, the touched nets routed again
   6_final.\*            the flow's final report and GDS (do-6_report, do-gds)
   record/verify.txt     the final database checked against the new netlist
   record/figures.txt    figures.py
   ====================  =====================================================

The variables are those of the layout flow (PNR_THREADS for the steps), and
ECO_DIR (build/eco) and ECO_VARIANT (eco). signoff/cabourg_et_eco.toml
judges the result, with the base's final DEF as the start of its frozen
check.

3 Method
========

3.1 Comparison
--------------

Every net of the base netlist, of the new netlist and of the database gets
a signature, its values over random vectors, as in release 1.1. Register
outputs and ports are the free inputs, and scan_en is held low. The base
netlist must agree with the database at every register input and output
port before anything is changed. Registers of the new netlist that the
base lacks are new, and each opens a group of the registers under the same
instance. A changed point outside the groups stops the stage.

Inside each group every register input (D and RESET_B) is compared
exactly, by truth tables over the free inputs of both cones, at most 26 of
them. Signatures alone are not enough here. The request's next state
changes only when a start meets presetn asserted, about one vector in
500,000, and two passes of 32,768 vectors saw two of the four request
inputs change.

3.2 Resets
----------

A reset pin whose function changes takes a database net of exactly the new
function, found by signature and confirmed by truth table. Of these the
nearest net with room under the fanout limit is taken, which puts the 12
reset pins of the fix on the power-up reset tree (apb_power_rst_n) and the
live flags on the APB reset (apb_rst_n).

3.3 Logic
---------

The new logic of a group starts from a few database nets. They are chosen
one at a time from the database cones of the changed points and the group's
reset nets, each time the net over which the most samples of the new
functions become functions of the chosen nets. A net that depends on a
changed register's output and feeds only changed points is the old
next-state logic and is not reused. The new functions are then truth
tables over the chosen nets, exact, with the patterns that never occur
left free.

The cells come from the free spare cells of the island nearest the group's
registers, a distinct island per group, least total distance first. A
search builds each function as a chain of the island's gate types: it
fixes the other inputs of a gate to available signals, derives the
function that the remaining input needs, and goes on from there, with at
most five gates per function and the fewest first. The functions are taken
cheapest first, so that later ones may use the outputs of earlier ones.
For a register that exists in the base, one input pin of its old cone may
instead be moved to a new net. The function that the pin needs is derived
exactly, and the pin's gate must feed only changed points, with no chosen
net behind it. At most one such pin is moved per group.

A net that the island's gates would load beyond the fanout limit of 8
gives them the nearest database net of the same function with room, or
else the island's buffer drives them.

3.4 New flip-flops
------------------

A new register takes a free spare sdfrbpq_1 of its group's island. Its D
comes from the mapping and its RESET_B from section 3.2 (apb_rst_n for the
live flags). Its clock comes from a leaf of the registers that share its
clock net in the new netlist, with room under the fanout limit, so the
live flags are on the free pclk. Its scan enable takes the nearest scan
enable net with room.

The flip-flop joins a scan chain between two flip-flops of the same clock
tree, and it takes the clock leaf of its successor, so that the shift path
into the successor has no skew. Its predecessor's link was timed against
that leaf already. The link chosen is the one that adds the least scan and
clock wire. Every chain keeps its scan input and output, and four chains
grow by one.

A spare flip-flop that the base has on a chain behind its island's
shift-only gate stays on its chain if its successor sits on such a leaf and
its predecessor is on the same clock tree. Otherwise the chain closes over
it and it joins another link as above. This case has not been run, because
the base of this run has its spare flip-flops off the chains.

3.5 Cells that lose their loads
-------------------------------

The old next-state gates of pending and of parts of the request cone keep
their places, power and input nets. Their outputs are left without loads
and their inputs load their nets as before. The inputs of the spare cells
in use leave the island's tie net; every other spare cell stays tied.

3.6 Routing
-----------

Every net whose pins changed is marked. The route step removes the wires of
the marked nets, routes them with the incremental global router, and runs
the detailed router. Antenna faults would be mended with metal bridges
alone, because a diode is a new cell, each followed by another detailed
route. Fill is not touched. The flow's own final report, parasitics and
GDS follow.

4 Checks
========

The checks and their results on the run of section 5 are given in the
following table.

.. table:: Checks

   ======================================  ===============================================
   Check                                   Result
   ======================================  ===============================================
   new netlist against the final           52,523 points, 0 differ, 0 missing
   database, signatures on other vectors
   exact comparison of every register      2,452 inputs compared, 0 differ
   input of the four groups
   patched RTL against its netlist         EQUIVALENT (exit 0)
   (make eco-equiv)
   patched netlist against the ECO's       EQUIVALENT (exit 0), scan_en and test_mode
   routed netlist (make eco-equiv)         held low, from the power-up reset
   sign-off frozen check (--only frozen)   PASS, 6 of 6 items, cells_added 0,
                                           cells_moved 0, nets_rerouted 120
   scan shift of the routed netlist        all 16 chains shift with 0 errors, verdict
   (make scan-shift PNR_VARIANT=eco)       SCAN SHIFT FAIL (section 6)
   ======================================  ===============================================

The check of the final database fails when it is run on the start
database, which lacks the change: 35 points differ by signature and 36
register inputs exactly (exit 1). figures.py fails on a
final dump in which one spare cell was shifted by one site (cells_moved 1,
exit 1).

5 Run
=====

The figures of this section come from make eco (PNR_THREADS=4) with
eco/01_b1_b6.patch (MD5 f958ccc5) on the base layout built from commit
141410f (final DEF MD5 fade02d2...), which has its spare flip-flops off the
chains. The stage ran in 9.8 minutes on the synthesized copy, 5.5 of them
in spare_patch.py, and wrote the final DEF with MD5 c9920d98....

The patched netlist has four new registers, the live flags, and the exact
comparison finds six changed inputs in each group: D of request, pending
and done, and RESET_B of request and of both acknowledge synchronizer
stages. Signatures alone saw 22 of these 24. The mapping of each group is
given in the following table, with the distance from the island's centre
to the mean place of the group's changed registers.

.. table:: Mapping by group

   ===============  ======  ========  =====  ====================  =============  ===========
   Group            Island  Distance  Gates  Request               Clock leaf     Scan wire
                            (um)                                   driver (um)    added (um)
   ===============  ======  ========  =====  ====================  =============  ===========
   u_bin_bridge     r3c3    213       12     one pin moved,        182            331
                                             2 gates
   u_core_snapshot  r3c2    295       11     one pin moved,        297            485
                                             1 gate
   u_edge_bridge    r2c3    208       12     one pin moved,        81             38
                                             1 gate
   u_smp_snapshot   r2c2    248       12     one pin moved,        111            103
                                             2 gates, and the
                                             island's buffer
   ===============  ======  ========  =====  ====================  =============  ===========

The spare cells in use are given by type in the following table. Each
island of the four lends one flip-flop and 11 or 12 gates of its 13, and
u_smp_snapshot's island also its buffer, which drives the island's four
loads of that group's request, whose own net was full.

.. table:: Spare cells in use (58 islands)

   ==========  ======  ====  ====
   Type        All     Used  Left
   ==========  ======  ====  ====
   sdfrbpq_1   116     4     112
   inv_1       116     8     108
   nand2_1     116     7     109
   nor2_1      116     8     108
   a21oi_1     58      4     54
   o21ai_1     58      4     54
   and2_1      58      4     54
   or2_1       58      4     54
   mux2_1      58      4     54
   xor2_1      58      4     54
   buf_4       58      1     57
   ==========  ======  ====  ====

The 12 reset pins moved to the power-up reset, seven of them to the
output of its test-mode multiplexer and five to buffers of its tree, and
the live flags' reset pins to buffers of the APB reset tree. In all 195
pins moved and 52 nets were made. The route step routed 115 nets again
(sign-off counts 120 with changed wires), the detailed router went from 6
violations after its first round to 0, and the antenna check found none, so no
bridge was needed. No net that the patch loads exceeds 8 loads; the
first run, before the fanout rule, left eight nets at 9 or 10.

The flow's final report, before and after, is given in the following
table. The clock pins of the live flags see at most 0.082 ns of slew at
the slow corner, and no spare cell output is on the slew, capacitance or
fanout violator lists of the final report.

.. table:: Flow final report (ns)

   ======================  ======  ======
   Figure                  Base    ECO
   ======================  ======  ======
   setup, worst            +0.538  +0.538
   hold, worst             +0.108  +0.107
   setup and hold TNS      0       0
   ======================  ======  ======

Two earlier runs put the live flags on the nearest free leaf and stitched
them after a neighbouring APB flip-flop. Their shift paths into a
successor behind a clock gate, or behind the delay cells of another leaf,
missed hold by 0.08 and 0.03 ns in the flow's report, which led to the
clock rule of section 3.4.

6 Weaknesses
============

* The search builds chains only, one gate after another, so a function
  that needs two new inputs at once gets them only from an earlier
  register's chain. It found 11 or 12 gates per group where section 2.4.1
  of the specification counts 9, with uses that a designer would not pick
  (an XOR, a NAND with both inputs tied together as an inverter, the
  inverted arrive net as a don't-care filler). Each is proved, but the
  mapping is harder to read than the specification's table.
* The choice of starting nets and the search follow from the database and
  the patched netlist, not from the specification's table, and were only
  run on this one change. A group whose new cone spans more than 26 free
  inputs stops the stage.
* The island of u_core_snapshot lies 295 um from its registers, and the
  scan and clock wires of the live flags run up to 485 and 297 um without a
  buffer. Their slews are within the Liberty limit, and only the
  flow's final report timed them; sign-off slack, electrical and shift
  hold checks were not run here.
* The scan shift check passes every chain but reports SCAN SHIFT FAIL,
  because the 112 unused spare flip-flops of this base are off the chains
  and the check counts every scan flip-flop (16,264 against 16,152 on the
  chains). On a base whose spare flip-flops are on the chains behind their
  shift-only gates this count closes, but that base and the path of
  section 3.4 for an already stitched spare have not been run.
* The island tie net of r3c2 keeps 9 inputs after the change, because the
  base ties all 36 inputs of an island to one tielo; that count comes
  from the base.
* Signatures missed changed inputs, as section 3.1 says; outside the four
  groups only signatures and the equivalence proof stand against a missed
  change.
* The RTL checks of the patched copy (bench, reset check, assertion
  check), CDC and the full sign-off were not run by this stage.
