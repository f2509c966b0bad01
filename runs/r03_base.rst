.. ===========================================================================
.. r03_base.rst   First layout of the whole netlist to global route
.. ===========================================================================

=============================================
r03: first layout of the real netlist
=============================================

The netlist of r01 at two lanes (129,827 cells) was taken through floorplan,
placement, clock tree and global route in about six minutes with six
threads. The floorplan matched its targets, as the project's floorplan
check printed:

::

   PASS  die area               2820.00 x 2271.78 um = 6.406 mm2 (limit 7.0)
   PASS  aspect ratio           die 1.241, core 1.249 (limit 1.6)
   PASS  start utilization      62.11% of 2759.52 x 2209.86 um core (target 62.0% +- 0.5)
   INFO  placed utilization  67.77% (145072 instances, 4.133 mm2)
   PASS  scan chains            16 chains, 7 lockup latches, wrong ends []
   PASS  scan balance           lengths 960 to 961

.. image:: pictures/r03_base_place.png
   :width: 600

Placed timing in mode full met with ideal clocks (WNS 0.000 ns): the flow's
repair fixed the fitter paths that synthesis had missed by up to 2.08 ns.
After the clock tree, the only failing endpoints were the data inputs of the
image banks (WNS -0.956 ns, 69 endpoints):

::

   u_binner.u_image_a.u_bank2.u_macro/A_DIN[38]  -0.956  from u_binner.u_image_a.select_captured[0]

The path runs from a capture register through the six-bank select and the
adder back to the bank's data input, over up to 1.3 mm of wire in each
direction, because the six banks of an image span about 2.4 mm of the
channel. The fix is a saturating update beside each bank, so that the loop
has no select and no long wire.

The core clock tree missed its targets: latency 2.45 to 3.74 ns and skew
1.29 ns against 3.0 ns and 0.6 ns. clk_smp met (1.34 to 1.51 ns). Global
route left an overflow of 2,222 tracks against the derated capacity, in both
channels, where six banks' read data crosses to the select logic. The flow's
own report, which leaves the test inputs free, showed a reset recovery path
of -5.30 ns and a scan_en path to the falling-edge flops of the clock switch
that cannot be met, which stalled repair; both were taken up in the
constraints.

Not run: detailed route, hold at the fast corner, the capture registers on
the scan chains (826 were left off), power and drop.
