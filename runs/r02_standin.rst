.. ===========================================================================
.. r02_standin.rst   Flow trial on a netlist with four units missing
.. ===========================================================================

===============================================
r02: flow trial before the last units existed
===============================================

The layout flow was first run on a netlist synthesized from the RTL as it
stood, with the four units that did not yet exist (APB registers, gaze port,
FIFO and front end) replaced by empty modules in a scratch folder. That
netlist had 128,517 cells and is not kept. The run decided the placement
settings and the memory clock handling.

Timing-driven global placement left chains of small buffers that repair
could not undo: on the same netlist it gave -1.33 ns after placement against
-0.01 ns without it, so the flow places without timing drive. Each SRAM
clock pin arrived about 1 ns later than its capture registers after the
tree, so a hook moves every memory clock pin onto its capture registers'
leaf once the tree is built. The figures are given in the following table.

.. table:: Stand-in run

   ============  ================  =========================================
   Stage         WNS / TNS (ns)    Notes
   ============  ================  =========================================
   placement     -0.247 / -0.953   worst path in the fitter solver
   clock tree    -0.974 / -14.03   core latency 2.45 to 3.74 ns, skew 1.29 ns
   global route  -2.117 / -52.03   overflow 5,652 against derated capacity
   ============  ================  =========================================

The figures rest on a netlist that lacks four units and are not used
elsewhere.
