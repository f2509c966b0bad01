.. ===========================================================================
.. r06_signoff_first.rst   First whole sign-off run on a routed layout
.. ===========================================================================

=====================================================
r06: first whole sign-off of the routed layout
=====================================================

The RTL at commit 58ff065 was synthesized (125,070 cells, 117,304 logic
cells at two lanes), taken through the flow to a routed GDS with the
designed clock tree (about seven minutes with six threads), and the whole
sign-off ran on it in 27 minutes. Its verdict was SIGNOFF FAIL, with these
lines among others:

::

   PASS  bench        19 of 19 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  placement    3 of 3 items passed, 103 s
   PASS  antenna      1 of 1 items passed, 167 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  constrained  26 of 26 items passed, 1043 s
   PASS  routing      6 of 6 items passed, 1333 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  lvs          12 of 12 items passed, 1592 s
   ERROR rtl          ... Cannot add cell `\clkchannel_channel_a0_0_0' because a
                      signal with the same name was already created
   FAIL  slack        54 of 57 items passed
         setup/full/slow_1p08V_125C: -0.4821 ns, u_fitter.u_ellipse.chunk[0]
           -> u_fitter.u_ellipse.acc[143]; 31 of 33837 endpoints miss
         hold/shift/fast_1p32V_m40C: -0.074574 ns, u_apb_regs.u_core_snapshot.
           captured[173] -> snapshot[173]; 142 of 33812 endpoints miss
   FAIL  clocks       slew 222.73 ps (at most 150) at scan_lockup_15_3/GATE_N
   FAIL  electrical   10 ports meet logic with no buffer: scan_in[0] and 9 more
   FAIL  gatesim      every run from all ones: gz_last is 1 on beat 0 at 0
   ERROR mutants      with no mutant on, run test=workload does not pass on the
                      RTL as Yosys reads it

Causes and fixes, in the order found:

* 227 clock cells placed by the tree scripts drove nets of their own
  names, so the written netlist declared each name twice and every check
  that reads it stopped (rtl, equiv, structure, crossings, power, ir, the
  final gate-level runs, and the parasitics of those nets). The nets now
  end in _net (52b1cf4).
* The mutant check reads the RTL through synthesis, which lowered two
  writes through variable-base part-selects (the glint store and the
  ellipse accumulator) into a negative-based select that the simulator
  reads from bit 0. Both writes now decode constant selects (174174d).
* The remaining timing, clock slew and port-buffer items, and the bench's
  check of gz_last before reset has acted, are taken up in the next runs.

Figures of this run: setup slack -0.482 ns (full, slow), hold slack -0.075
ns (shift, fast), die 6.32 mm2, core 6.02 mm2, cell area 2.20 mm2, wire
length 7.89 m. Power and IR drop could not run, so the drop is still
unmeasured.
