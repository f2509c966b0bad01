.. ===========================================================================
.. r04_perbank.rst   Per-bank update and routability of the channels
.. ===========================================================================

=================================================
r04: per-bank update, and the channels congested
=================================================

The netlist with the per-bank read-modify-write (commit 14c659d, 124,757
cells, 116,740 logic cells at two lanes; 88,827 at one lane, so two lanes
stay nearer the planned 105,000) placed with WNS 0.000 ns in mode full.
After the tree the bank loop was gone from the failing paths; what was left
(-0.520 ns, 13 endpoints) ran from a per-bank intensity copy to its bank's
data input, and came from clock skew: the register's clock arrived at
3.590 ns and the bank's at 2.633 ns.

Global route stopped with GRT-0232:

::

   [WARNING GRT-1285] 1046 nets must cross the edge of the area from
   (1216.8, 1368.0) to (2820.0, 1504.8) um, but at these settings the router
   counts 558 tracks across it
   5% of the die asks for more than detailed routing can fill, up to 203%
   near (2520.0, 1209.6) um

Of the 839 nets that left channel B, 216 were repair buffers, 124 were
logic pushed into the corridor, 149 were tie nets of the banks' BIST pins
and 87 were scan_en: cells added after the fences were drawn belonged to
no group, so legalization pushed them out of the channels. Cells whose
loads all lie in one channel, or gates whose inputs all come from it, now
join that channel before every legalization. The figures are given in the
following table.

.. table:: Before and after the fence rule

   ==============================  ================  ================
   Figure                          r04               after
   ==============================  ================  ================
   overflow on real tracks         89 edges          0
   overflow on derated capacity    30,011            13,943
   worst gcell                     203%              129%
   nets leaving channel B          839               623
   detailed route trial            not reached       0 violations
   ==============================  ================  ================

.. image:: pictures/r05_route_congestion.png
   :width: 500

The same check found that the first tree's hook moved each memory's clock
pin behind its capture gate, so that the memory's clock would only tick
after a read; the designed tree of r05 keeps the memory clocks ungated.
