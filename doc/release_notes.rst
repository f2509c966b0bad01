.. ===========================================================================
.. release_notes.rst   Cabourg-ET release notes
.. ===========================================================================

==============================
Cabourg-ET release notes
==============================

1 Release 1.0
=============

Release 1.0 of cabourg_et is the eye tracker of the AR projector companion
chip as one hard macro in IHP SG13G2: 2,820 x 2,237.76 um, 115,773 logic
cells and 14 SRAM macros, with a 128 MHz core clock in FULL, a 32 MHz core
clock in LOW and full scan in 16 chains. It was signed off by the whole
sign-off run r12 (SIGNOFF PASS, recorded) and by the release run r13 of
the sign-off command (``--release``), made by ``make signoff`` in a clean
clone of the release commit 89d5502, both on the same final layout (DEF MD5
0654733b7f634391ec17654527f8077e). The RTL is that of the freeze at 963583e with concurrent
assertions added, which leave the synthesized netlist unchanged, byte for
byte.

2 Delivered
===========

The delivery is the repository at the release commit. ``make signoff``
rebuilds every result from it and signs it off, and ``make handoff`` then
writes the views for the chip. The deliverables are given in the following
table.

.. table:: Deliverables

   =========================  ================================================================
   Item                       Content
   =========================  ================================================================
   RTL                        rtl/, SystemVerilog, with the reference model in model/
   testbench                  tb/, twelve self-checking runs, scan-shift and reset benches
   constraints                constraints/, modes full, low and shift
   layout flow                flow/, scripts/ and tools/, from RTL to GDS
   views                      GDS, LEF, Liberty (full and low, three corners), netlist, SPEF
                              (three corners), SDC (three modes), from make handoff
   documents                  specification, interface, design review, integration notes
   records                    runs/, the run table, run records and sign-off figures
   =========================  ================================================================

3 Figures
=========

The main figures of the release are given in the following table, each
from the run named beside it.

.. table:: Figures of release 1.0

   ==============================  ======================================  =====
   Figure                          Value                                   Run
   ==============================  ======================================  =====
   setup slack, slow corner        +0.239 ns (full), +1.201 ns (low)       r12
   hold slack, fast corner         +0.060 ns (every mode)                  r12
   CORE insertion, skew            2.20 to 2.45 ns, 0.25 ns (full)         r12
   CLK_SMP insertion, skew         1.17 to 1.27 ns, 0.10 ns                r12
   power, typical corner           85.9 mW (FULL), 27.2 mW (LOW)           r12
   static IR drop                  0.126% (VDD), 0.114% (VSS)              r12
   die                             2,820 x 2,237.76 um, 6.31 mm2           r12
   logic cells, macros             115,773, 14                             r12
   result latency, throughput      24,276 core cycles, 3.2 per sample      r12
   coverage, lines and branches    98.1%, 97.5%                            r12
   mutants, all and control        96.7%, 90%                              r12
   ==============================  ======================================  =====

4 Known limitations
===================

The following limitations are known at this release. None of them fails a
sign-off check.

* Timing margins are thin: +0.060 ns of hold and +0.239 ns of setup. The
  worst endpoints and what would widen them are in the record of r12.
* Three mutants of the sign-off draw survive. fitter_claimed never set
  changes no output by proof; the binner_image and fit_ellipse mutants are
  caught only by RTL assertions, which the mutants check does not simulate.
* By reasoning, an asynchronous presetn can give one frame a mix of the old
  and the reset calibration, and a presetn pulse under about 10 ns can let a
  COMMIT just after it take a stale acknowledge (*Cabourg-ET integration
  notes*, section 3).
* The six banks of an image share their read and write enables, which
  costs about 0.18 mW at 40 MS/s.
* The Liberty views leave out exceptions with -to or -through and are exact
  for the constraints' driving cell (sg13g2_buf_4) only.
* The logic-cell count is 10% over the planned 105,000.
* The kit's extra DRC rules were not run, as at every release of this size.
* Sign-off's rtl check rests 1,460 of its 51,934 compare points on random
  simulation; the equivalence checker proves the netlist equal to the RTL.
* The power and IR figures are estimates: no glitch power, the SRAMs'
  power from the kit's Liberty, and each macro drawn as a current at its
  supply pins.

5 Release 1.1
=============

Release 1.1 changes what a reset of the APB domain alone does, by a
functional ECO on the routed database of release 1.0. Release 1.0 reset the
staged and committed calibration sets and the COMMIT handshake with
presetn, which gave two faults: presetn could change the committed set at a
moment unrelated to clk_smp while the sample domain's settled copy loaded
it, and a short presetn pulse could leave the hold acknowledge standing for
a COMMIT written just after it. Both trip an RTL assertion of the
specification's rule in a testbench run on the release 1.0 RTL (make
eco-faults; *Cabourg-ET design review*, section 2).

In release 1.1 the calibration sets, the COMMIT handshake and the
synchronizers of CORE_READY and STATUS are reset only at power-up, through
a new reset synchronizer in the pclk domain. presetn alone keeps the
calibration in use, a COMMIT that it cuts goes on to its end, and writes of
the staged set and of COMMIT wait until that handshake has ended. The
change was reviewed twice before its RTL was written, and the findings and
their fixes are listed in the design review, section 2. The integration
notes, section 3, give the reset order for the chip.

5.1 What changed
----------------

The RTL of release 1.0 stays as it is in rtl/, so make rebuilds the release
database. The change stands as patches in eco/ (RTL assertions of the two
rules, the RTL fix, the 1.1 testbench), and make eco applies the RTL to the
release layout as an ECO (eco/README.rst): the new netlist is compared with
the release one by cone, the changed logic is copied into the routed
database, swept, placed beside its logic with every other cell held, and
the touched nets are rerouted. The figures of the ECO are given in the
following table.

.. table:: ECO of release 1.1

   ========================  ===================================================  =====
   Figure                    Value                                                Run
   ========================  ===================================================  =====
   logic cells added         530 (2 flip-flops of the new synchronizer)           r15
   logic cells removed       479 (swept, the old presetn buffer tree too)         r15
   cells moved               0                                               r15
   nets rerouted             1,653 (sign-off's count)                             r15
   scan                      both new flip-flops in chain 15, places 275          r15
                             and 276 (1,003 flip-flops in that chain)
   final DEF                 MD5 9207dc15c832cab32ba90505ccc9a9f3                 r15
   ========================  ===================================================  =====

5.2 Figures and status
----------------------

The ECO left the release's figures within the record's 2% of the period,
as given in the following table, except the count of endpoints under
exceptions (2,768 to 2,780), which the record check holds to its recorded
value. Run r15, the release run from a clean clone, therefore ended SIGNOFF
FAIL on the record alone, with every other check passed. Run r16 then ran
the whole sign-off with the final testbench and took the record (SIGNOFF
PASS). A release run against the renewed record has not been made.

.. table:: Figures of release 1.1

   ==============================  ======================================  =====
   Figure                          Value                                   Run
   ==============================  ======================================  =====
   setup slack, slow corner        +0.229 ns (full), +1.195 ns (low)       r15
   hold slack, fast corner         +0.060 ns (every mode)                  r15
   CORE insertion, skew            2.20 to 2.45 ns, 0.25 ns (full)         r15
   power, typical corner           85.9 mW (FULL)                          r15
   static IR drop                  0.126% (VDD), 0.114% (VSS)              r15
   logic cells, registers          115,344, 16,035                         r15
   coverage, lines and branches    98.4%, 97.7%                            r16
   mutants, all and control        96.7%, 90%                              r16
   ==============================  ======================================  =====

5.3 Known limitations
---------------------

The limitations of release 1.0 (section 4) stand, except the two presetn
faults, which release 1.1 closes. The following are added.

* A debug read that presetn cuts during a core clock stop can answer the
  next debug read with its own data (design review, case B1). Software
  discards a debug read started within 1 us of presetn.
* presetn at the pclk edge where a counter snapshot arrives can capture
  part of it (design review, case B6).
* The worst setup slack in shift fell by 1.24 ns (3.1% of the period) on
  the copied APB read logic; 11.87 ns remain.
* After presetn, writes of the staged set and of COMMIT wait up to 21 pclk
  cycles for a COMMIT that the reset cut, and a COMMIT needs clk_smp
  running.

6 Release 2.0
=============

Release 2.0 gates the clocks of the block throughout, as requirement 6
asks, on the footprint of release 1.1. Release 1.1 had 17 clock gates for
16,035 flip-flops, because synthesis keeps every register by name and
keeps the enable of a kept register as a multiplexer. Its workload held
99.4% of all flip-flop cycles at the same value, while 80.8 of its 85.9 mW
went to the clock tree and the flip-flops' clock pins (run r17). Release
2.0 puts the gates into the RTL: a unit gate at the root of the image
processor, the fitter and the gaze port's packet logic stops that unit's
clock while it is idle, and fine gates stop every register group that
holds in some cycle (*Cabourg-ET block specification*, section 6.3). The
plan was reviewed before its RTL was committed; the cases and their fixes
are listed in the design review, section 3.

6.1 What changed
----------------

The RTL is that of release 1.1 with its ECO patches folded into rtl/ and
the clock gates added, each open while the reset of its registers is
asserted. Three registers are new, the enable registers of the unit
gates, and the settled calibration copy keeps no gate. The netlist holds
116 scan-enabled gates against 17, and 15,293 of its 16,038 flip-flops sit
behind one (make gate-count). The testbench of release 1.1 passes
unchanged. The netlist and layout are new, on the footprint of release 1.1,
which sign-off's frozen check holds: the same die, rows and pins in the
same order, and the 14 macros in place. The clock trees are built from the
bottom up around the gates (run r18), and the flow bounds the reset test
muxes and repairs setup with 0.45 ns in hand (run r19).

Releases 1.0 and 1.1 stay buildable from their commits, 89d5502 and
f191ede: ``make release-build RELEASE=1.0`` or ``1.1`` rebuilds one in a
clean work tree and checks its final DEF against its recorded MD5, which
passed once for each (1.0 in 571 s, 1.1 in 1,027 s). Their sign-off against
today's locked limits and testbench fails the lock check alone, because
the testbench was locked after them.

6.2 Figures and status
----------------------

The figures of release 2.0 are given in the following table, beside those
of release 1.1.

.. table:: Figures of release 2.0

   ==============================  ===============================  =======================  =====
   Figure                          Release 2.0                      Release 1.1              Run
   ==============================  ===============================  =======================  =====
   power, workload in FULL         15.98 mW                         85.9 mW                  r20
   power, low run in LOW           7.09 mW                          27.2 mW                  r20
   power, 240 Hz frame (estimate)  11.8 mW                          84.5 mW                  r20
   flip-flops behind a gate        15,293 of 16,038                 3,378 of 16,035          r20
   setup slack, slow corner        -0.114 ns (full),                +0.229, +1.195 ns        r20
                                   +1.416 ns (low)
   hold slack, fast corner         +0.087 ns                        +0.060 ns                r20
   CORE insertion, skew (FULL)     3.26 to 3.89 ns, 0.63 ns         2.20 to 2.45 ns, 0.25    r20
   CLK_SMP insertion, skew         1.81 to 2.23 ns, 0.42 ns         1.17 to 1.27 ns, 0.10    r20
   static IR drop                  0.11% (VDD), 0.10% (VSS)         0.126%, 0.114%           r20
   logic cells, registers          104,582, 16,038                  115,344, 16,035          r20
   coverage, lines and branches    98.4%, 96.1%                     98.4%, 97.7%             r20
   mutants, all and control        96.7%, 90%                       96.7%, 90%               r20
   ==============================  ===============================  =======================  =====

Run r20, the whole sign-off of a clean-clone build of commit 8a037d0, passed
27 checks and ended SIGNOFF FAIL on setup in full (-0.114 ns) and on the
slew of six clock pins at the typical corner (166 ps against 150 ps), which
signoff/pending lists with the clock tree's insertion and skew and the
starting utilization. Release 2.0 is therefore not signed off. It took the
record (runs/signoff.csv); a run with the release bars was not made.

6.3 Known limitations
---------------------

The limitations of release 1.1 (section 5.3) stand. The core clock's
insertion misses its 3.0 ns by about 0.85 ns, and the kept die gives a
starting utilization of 60.2% against 62%; both stand in signoff/pending
with their causes. Setup gave away 0.343 ns against release 1.1,
because the long gated clocks lose more to the derate. No testbench run
aims at a gating case, and scan capture with gates closed is not timed
(design review, cases G9 and G11).

7 Release 2.1
=============

Release 2.1 closes the targets that release 2.0 missed, on one layout. Its
clock gating has one level: every fine gate of the image processor, the
fitter and the gaze port takes the free core clock and its unit's gate
enable as a term of its own enable, so none sits behind two gates and
each register is meant to be clocked in the cycles of release 2.0 (no
register-by-register comparison was made). The plan
(*Cabourg-ET block specification*, sections 6.3.2 and 6.3.5) was reviewed
before its RTL was committed, and the findings are listed in the design
review, section 4.

7.1 What changed
----------------

* The unit gates keep only the 713 flip-flops without a fine gate, and the
  line buffer runs on the free clock like the other memories. The gate count
  fails on a flip-flop behind two gates.
* The solver registers its moment term before the addend, reads a
  product's destination one cycle ahead and registers its pivot compare, 59
  cycles a solve, so the result latency of the bench's worst frame rose
  from 24,276 to 24,716 core cycles.
* The die was sized again at 62% from the netlist: 2,820.00 x 2,173.50 um.
  The ports keep release 1.1's order on each side, which sign-off's frozen
  check holds, but the pins and the supply grid moved, so the chip takes a
  new LEF (*Cabourg-ET integration notes*, section 1.1).
* The flow estimates wires with the technology LEF's via resistances and
  sign-off's corner capacitance factors, and the clock trees hang every gate
  on a tap. The clock report and the hand-off views read parasitics
  extracted from the final DEF on the technology LEF.
* A gating testbench of seven runs stands beside the locked one (tb/gating).
* ``make release-build RELEASE=2.0`` rebuilds release 2.0 from 8a037d0 and
  passed once (563 s).

7.2 Figures and status
----------------------

The table of targets and results in the README gives the figures of
release 2.1 beside those of release 2.0 (run r20), each with the run that
measured it.

Run r21, the whole sign-off of a clean-clone build of commit 242a9ce,
passed 29 checks with an empty pending list (SIGNOFF PASS) and took the
record (runs/signoff.csv). Run r22 built the release again in a clean clone
with an empty build folder, to the same final DEF, and applied the release
bars: SIGNOFF PASS, 30 checks passed, the record included. The checks that
follow the sign-off in make signoff passed on the same build (FULL power
17.09 mW, LOW power 7.26 mW, reset check, scan shift through 16 chains,
gate count, clock report, and the gating runs on the RTL and both
netlists). make handoff and make handoff-check passed on the release
layout, the views agreeing with sign-off within 0.034 ns. A real 240 Hz
frame is estimated at 13.25 mW, against 11.8 mW for release 2.0, because
the unit trees now run while their units are idle.

7.3 Known limitations
---------------------

The limitations of release 2.0 (section 6.3) stand except those that this
release closes. Hold in shift is +0.056 ns against release 1.1's +0.060 ns
on one endpoint, a pclk to core crossing in test mode. The core insertion
in LOW is 0.011 ns inside its limit on the project's extraction and 0.039
ns inside on sign-off's. The flow's setup margin of 0.45 ns is not the
0.54 ns that the correlation at global routing implies. The kit's DRC with its extra rules had
not finished on the release layout when the release was recorded (run r22,
section 7).

8 Release 2.2
=============

Release 2.2 is a new layout of cabourg_et, synthesized and laid out from
RTL that holds the fix of design review cases B1 and B6 and of the five
faults F1 to F5 (*Cabourg-ET design review*, section 5). Its die is three
rows (11.34 um) taller than that of release 2.1, so the chip takes a new
LEF. The ports and their order on each side are those of release 2.1,
which sign-off's frozen check holds. The pins of the east and west sides
sit 5.88 um higher. It replaces release 2.1 for integration.

8.1 What changed
----------------

* The request and the acknowledge synchronizer of the debug bridges and
  counter snapshots are reset only at power-up, and only a request raised
  since the last presetn returns its data. A debug read that presetn cuts
  no longer answers the next one, and presetn no longer cuts the load of a
  counter snapshot (cases B1 and B6; *Cabourg-ET block specification*,
  section 2.4.1).
* Every frame start reaches the binner as a frame token. A token that
  finds the FIFO full waits in the front end with its own flags, and the
  frames that start behind it leave as tokens of dropped frames, so no
  frame start is merged into the frame before (case F1). A frame start's
  own sample is written with its token as one 30-bit FIFO entry, so a
  start sample that meets its own token is no longer discarded (case F2). The front end's side
  register is gone (*Cabourg-ET block specification*, sections 3.1 to
  3.2.1).
* STATUS.SWITCHING and CLOCK_LOW follow a request and answer between the
  APB registers and the clock switch. SWITCHING reads 1 from the end of
  every MODE write until the switch has settled on the last value, also
  when a MODE write is reversed in the next transfer (case F3;
  *Cabourg-ET block specification*, section 2.3, and *Cabourg-ET
  integration notes*, section 2).
* The clock switch takes its request from a pclk register behind the
  handshake's synchronizer of MODE, so a MODE write that rst_n cuts short
  either reaches the switch with a request of its own or never reaches it,
  and STATUS shows every switch (case F5; *Cabourg-ET block
  specification*, section 2.3). A block reset needs pclk running for the
  core to return to CLK_LO (*Cabourg-ET integration notes*, section 3).
* The front end takes a new calibration set only at a frame start at which
  the binner has loaded the thresholds of every earlier token and no token
  waits, so each frame is processed with the thresholds of the set it was
  mapped with (case F4; *Cabourg-ET block specification*, sections 3.1 and
  3.3).
* Spare-cell islands stand over the core for later fixes in metal only
  (*Cabourg-ET block specification*, section 5.4). Each island's
  shift-only clock gate takes scan_en on GATE as well as on SCE, so its
  two spare flip-flops shift on their chains in scan, with their shift
  paths timed like the rest of the chain, and hold a constant value in
  function.
* The frame testbench (tb/frames) carries faults F1 to F5 in seven runs
  that drive and check the ports only. They pass on the RTL of this release
  and fail on the RTL before the fixes (make frames-faults and make
  mode-faults), and make ci runs them on the RTL (*Cabourg-ET frame
  testbench*). Its eighth run, lost_count, checks the lost field of beat 0
  and LOST over stalls of gz_ready that lose 2, 9 and 17 packets. It passes
  on the RTL of this release and fails on a copy whose beat 0 drops bit 3
  of the lost count (make lost-faults, which make ci runs too).
* The layout copies a clock gate for each group of its registers where they
  span more than 800 um, and the mean divider has a unit gate of its own
  (*Cabourg-ET block specification*, sections 6.3.2 and 6.3.5). This brings
  the core insertion and the workload's power within their targets.
* The reset testbench (tb/reset) carries cases B1 and B6 and the reset
  cases of the request change in eleven runs, on the RTL and on the
  netlists. make reset-faults runs it on the RTL of release 2.1, where
  the runs of B1 and B6 must fail (*Cabourg-ET reset testbench*).

8.2 Figures and status
----------------------

Run r27 ran the whole sign-off with the record on the layout of release
2.2: SIGNOFF PASS with 30 checks. Its figures are given in the following
table beside those of release 2.1.

.. table:: Figures of release 2.2

   ==========================  ======================  =====================
   Figure                      Release 2.2 (r27)       Release 2.1 (r21)
   ==========================  ======================  =====================
   setup, FULL and LOW         +0.156, +1.987 ns       +0.402, +1.724 ns
   hold, every mode            +0.092 ns               +0.056 ns (shift)
   core insertion, FULL        2.932 ns                2.974 ns
   core insertion, LOW         2.903 ns                2.989 ns
   workload power, FULL        17.229 mW               17.09 mW
   low run power, LOW          7.181 mW                7.26 mW
   starting utilization        62.39%                  62.13%
   die                         2,820.00 x 2,184.84 um  2,820.00 x 2,173.50 um
   ==========================  ======================  =====================

Every target of the specification is met, the core insertion and the
workload's power by the project's own clock report and power check after
sign-off. make handoff and make handoff-check pass on the views of this
layout. Setup in FULL is 0.073 ns below that of release 1.1 (section 6).

8.3 Known limitations
---------------------

The limitations of release 2.1 (section 7.3) stand, and the software
workaround for case B1 (section 5.3) still applies to every released
layout. Design review cases C1, C7 and C10 of release 2.2 are open
(*Cabourg-ET design review*, section 5).
