.. ===========================================================================
.. r24_base22.rst   Base layout of release 2.2 with spare islands
.. ===========================================================================

=================================================
r24: base layout of release 2.2, spare islands
=================================================

Run r24 built the base of release 2.2: the RTL and netlist of release 2.1
(synthesized netlist unchanged, 104,294 logic cells) laid out anew with 60
spare-cell islands (specification 5.4), and ran the whole sign-off with
the record on it:

::

   make layout-final THREADS=8 PNR_THREADS=8
   signoff run signoff/cabourg_et.toml -j 6 --record

The base was built in four trials, each from the stage that its change
touched. The final DEF of the fourth has MD5
cda11b3e15eb47918450b98adb27f777. It is not signed off: sign-off fails on
slew and capacitance limits and on 72 unconstrained scan inputs (section
2).

1 Trials
========

The trials are given in the following table. Timing is the flow's own
final report (setup at the slow corner, hold at the fast corner) unless
marked as sign-off's.

.. table:: Base trials of release 2.2

   =====  ===========================================  ==================  =======================================
   Trial  Change                                       Timing (ns)         Outcome
   =====  ===========================================  ==================  =======================================
   1      17-cell islands, every pin tied low, spare   sign-off setup      sign-off electrical fails on 24 scan_en
          flip-flops off the chains                    +0.540 / +2.378,    pins (3.089 ns slew), a fitter inverter
                                                       hold +0.069 shift   held in channel B's fence 0.9 mm from
                                                                           its loads; overflow 1,915 tracks
   2      22-cell islands of the reviewed plan, a      +0.24, hold +0.11   12 slew and 4 capacitance violations
          shift-only gate, spare flip-flops chained;                       after a setup-only routed repair;
          buffers that serve no channel leave its                          overflow 2,191 tracks on 635 edges
          fence; hold repaired after routing, 0.10 ns
   3      the routed repair also repairs limits, with  +0.42, hold +0.10   2 slew pins 7% over (an o21ai_1
          its extra rounds                                                 driving 475 um to a slew buffer)
   4      the design repair aims 20% inside the        +0.40, hold +0.12   1 capacitance pin 2% over in the
          limits                                                           flow's extraction; whole sign-off
   =====  ===========================================  ==================  =======================================

Global routing of trials 2 to 4 left an overflow of 2,191 tracks on 635
gcell edges, against 433 on 318 in release 2.1, and detailed routing of
each ended with 0 violations. The router's detours are what drove the
routed repair: after detailed routing of trial 2 the flow read -0.816 ns of
setup and 46 pins at or over their limits, which its repair brought to
+0.24 ns.

2 Sign-off
==========

The sign-off's report lines of trial 4 were these (the lock check, passed,
is left out). The run took 6,026 s. It wrote its figures to
runs/signoff.csv, but the run failed, so the file keeps the figures of
release 2.1's sign-off:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 178 s
   PASS  frozen       4 of 4 items passed, 764 s
   PASS  crossings    24 of 24 items passed, 1002 s
   PASS  bench        19 of 19 items passed, 1279 s
   PASS  grid         7 of 7 items passed, 1584 s
   PASS  coverage     3 of 3 items passed, 1597 s
   PASS  placement    3 of 3 items passed, 1726 s
   PASS  antenna      1 of 1 items passed, 1757 s
   PASS  equiv        6 of 6 items passed, 1895 s
   PASS  parasitics   3 of 3 items passed, 2119 s
   FAIL  electrical   19 of 28 items passed, 2120 s
   PASS  slack        57 of 57 items passed, 2135 s
   PASS  corners      15 of 15 items passed, 2137 s
   PASS  rtl          7 of 7 items passed, 3052 s
   PASS  lvs          12 of 12 items passed, 3652 s
   PASS  power        6 of 6 items passed, 3831 s
   PASS  exceptions   3 of 3 items passed, 4193 s
   PASS  clocks       27 of 27 items passed, 4195 s
   PASS  sdc          33 of 33 items passed, 4198 s
   FAIL  constrained  23 of 26 items passed, 4198 s
   PASS  macros       15 of 15 items passed, 4375 s
   PASS  gatesim      24 of 24 items passed, 4464 s
   PASS  routing      6 of 6 items passed, 4620 s
   PASS  ir           2 of 2 items passed, 4661 s
   PASS  drc          3 of 3 items passed, 5242 s
   PASS  mutants      2 of 2 items passed, 6026 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cabourg_et (not signed off): 28 passed; failed: electrical, constrained; not applicable: rebuilt, levels, faults, record

Slack by mode at sign-off is given in the following table.

.. table:: Sign-off slack of the base (ns)

   =====  ===================  ==================
   Mode   Setup, slow corner   Hold, fast corner
   =====  ===================  ==================
   full   +0.163               +0.086
   low    +1.511               +0.086
   shift  +12.852              +0.086
   =====  ===================  ==================

The worst setup endpoint in FULL is u_binner.dbg_rdata[20] (+0.163 ns,
against +0.229 ns required by the specification and +0.402 ns in release
2.1). Hold in shift rose from +0.056 to +0.086 ns through the repair after
routing, and the core snapshot's request synchronizer is no longer the
worst endpoint. The electrical check failed on 4 slew pins (worst
load_slew295817/A, 2.661 ns against 2.507 ns) and 3 capacitance pins
(worst u_binner.u_image_a.u_bank5.read_data[19] at 341.3 fF against 300
fF) at the slow corner, where the flow's own extraction read one pin 2%
over. Sign-off's extraction reads these long nets higher than the flow's.
The constrained check failed on 72 scan inputs after spare flip-flops
(section 4).

3 Project checks
================

The project's own checks on trial 4 gave the following results.

.. table:: Project checks of the base

   ===============  ==========================================================
   Check            Result
   ===============  ==========================================================
   floorplan        PASSED; starting utilization 62.46% (netlist 62.13%, 1,320
                    spare cells 0.33%); 16 chains of 1,016 to 1,017, 16,268 of
                    16,268 scan flip-flops chained
   spare count      PASS: 60 islands, 1,320 cells, worst register 303.2 um from
                    an island centre (limit 320 um)
   gate count       PASS: 16,150 flip-flops, 15,404 behind a gate, none behind
                    two, 120 idle spares apart
   scan shift       PASS through 16 chains, 16,268 scan flip-flops
   clock report     core 2.631 to 3.057 ns in FULL and 2.609 to 3.036 ns in
                    LOW at the slow corner, skew 0.426 ns: insertion misses
                    3.0 ns; clk_smp 1.854 to 2.032 ns, skew 0.177 ns
   load enable      FAIL on the routed netlist (8 flip-flops reset by
                    presetn), as on release 2.1: the base keeps the 2.1 RTL
   ===============  ==========================================================

The clock report counts the idle spare flip-flops apart (108 on the core
tree, 10 on clk_smp), since their island gate is closed in function mode.
The core tree sits about 0.08 ns later than in release 2.1 throughout, with
the latest sinks in the fitter and the capture registers of the images.
Why the tree grew was not traced beyond the island gates that joined its
taps in trial 2.

4 Open
======

The misses below stand in signoff/pending, a row each, so that CI's early
run on the base reports them without failing.

* Sign-off fails on 7 pins of slew and capacitance limits. The fix is a
  scripted repair of the last violations on the routed database, which was
  not made.
* Sign-off's constrained check fails on 72 scan inputs (SCD) that follow a
  spare flip-flop on a chain, for example u_binner.cfg_due, which are
  timed in no mode. The scan shift simulation shifts through them, but
  their shift timing is unchecked. Why the spare flip-flops launch no
  timed path in shift, though their island gate takes scan_en on SCE,
  was not traced.
* Setup in FULL is +0.163 ns against +0.229 ns, and the core insertion
  3.057 ns against 3.0 ns.
* The congestion that the islands and the fence change brought (five times
  release 2.1's overflow) was not traced to its hot spots.
