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
