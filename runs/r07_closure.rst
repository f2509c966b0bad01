.. ===========================================================================
.. r07_closure.rst   Timing, port buffers and clock slew closed
.. ===========================================================================

==========================================================
r07: setup, shift hold, port buffers and clock slew closed
==========================================================

The first whole sign-off (r06) left four timing items. Each layout of this
run was timed by the sign-off command itself (slack, electrical, clocks and
parasitics) on the routed database.

Setup in mode full missed by 0.482 ns on the ellipse stage's accumulator,
and by 0.521 ns once the constant-select writes of r06 were in. The 4-bit
chunk counter was decoded right in front of the 160-bit selects, on NOR
gates loaded with 70 to 86 fF at slews up to 1.1 ns, and the inversion of
the operand ran across all 160 bits. A one-hot chunk register now drives an
AND-OR select and the inversion follows it, on 16 bits (8dc074f); the worst
accumulator endpoint then had +0.463 ns.

Hold in mode shift missed by 0.075 ns at the fast corner on the core status
snapshot. Its cause was the naming fault of r06: the trunk nets that shared
their cells' names were extracted at 16 to 39 fF instead of 95 to 236 fF,
so sign-off saw a launch clock 0.32 ns earlier than the flow had. With the
nets renamed the two agree within 0.03 ns. One scan hop then missed by
0.005 ns because its extracted clock branch came out 0.10 ns later than the
global-route estimate, and the hold margin of repair went from 0.1 to
0.15 ns; the next layout missed setup by 0.009 ns on a weak gate, and a
setup margin of 0.1 ns closed it.

Ten scan inputs met a flop with no buffer; each now drives its chain
through a buf_4 at its pin. A lockup latch left 1.1 mm from the clock
switch's registers, which the tree scripts had moved to the pins, had a
clock slew of 223 ps; each latch is now moved beside its clock driver. The
worst slack per mode and corner is given in the following table.

.. table:: Worst slack (ns), before and after

   ===========  ============  ============  ============  ============
   Mode/corner  Setup, r06    Setup, r07    Hold, r06     Hold, r07
   ===========  ============  ============  ============  ============
   full slow    -0.482        0.239         0.159         0.256
   full fast    1.775         1.775         0.025         0.060
   low slow     1.879         2.630         0.159         0.256
   low fast     3.099         3.406         0.025         0.060
   shift typ    14.961        15.490        -0.012        0.120
   shift fast   16.491        16.778        -0.075        0.060
   ===========  ============  ============  ============  ============

On the last layout of the run the sign-off checks passed slack 57 of 57,
electrical 28 of 28, clocks 27 of 27 and parasitics 3 of 3, and the
project's clock report measured the core at 2.198 to 2.450 ns (skew 0.252)
from clk_hi, 2.222 to 2.474 ns from clk_lo, and clk_smp at 1.172 to
1.268 ns (skew 0.096). The margins are thin (0.060 ns of hold at the fast
corner), and single runs moved by 0.01 to 0.2 ns. Equivalence, gate-level
runs, mutants, routing and the decks were not run on these layouts; the
next whole sign-off runs them.
