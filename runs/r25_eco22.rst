.. ===========================================================================
.. r25_eco22.rst   Metal-only ECO of review cases B1 and B6
.. ===========================================================================

=============================================
r25: metal-only ECO of B1 and B6 on spares
=============================================

Run r25 applied eco/01_b1_b6.patch to the base of run r24 (final DEF MD5
cda11b3e) with the ECO stage (eco/README.rst):

::

   make eco THREADS=4 PNR_THREADS=4
   make eco-equiv THREADS=2
   make scan-shift PNR_VARIANT=eco THREADS=2
   make load-enable-check NETLIST=build/flow/results/ihp-sg13g2/cabourg_et/eco/6_final.v
   THREADS=4 sh tools/reset_bench.sh WORK build/flow/results/ihp-sg13g2/cabourg_et/eco/6_final.v

The ECO's final DEF has MD5 07b78c0f8ebad1c295b5db51c816c915. The stage
ran three times on this base. The first left the reset of the other spare
flip-flop of island r3c2 undriven, because the mapping moved the island's
tie-high output to a net of its own, which eqcheck rejected
(candidate-undriven-net). The second left chain 4 ending at the other spare
of island r3c3, because the chain's link passed a hold buffer that the
routed repair had added, so the scan shift failed. Both were fixed in
eco/spare_patch.py, and the third run is recorded here.

1 Figures
=========

The stage's figures (build/eco/record/figures.txt) are given in the
following table.

.. table:: ECO figures

   =========================  ==============================================
   Figure                     Value
   =========================  ==============================================
   cells added, removed       0, 0
   cells moved, resized       0, 0
   spare cells used           50 of 960 logic and flip-flop spares, in
                              islands r3c2, r3c3, r4c3 and r4c3b
   pins moved                 184
   nets rerouted              134
   antenna violations         0
   flow's final setup, hold   +0.400 ns, +0.117 ns (base +0.401, +0.117)
   =========================  ==============================================

Spares used by type: sdfrbpq_1 5, nand2_1 8, inv_1 7, nor2_1 7, a21oi_1
4, o21ai_1 4, and2_1 4, or2_1 4, mux2_1 4, xor2_1 3. Each instance's live
flag sits on a spare flip-flop of its island, clocked from a free leaf of
the APB tree and stitched between two flip-flops of that tree.

2 Checks
========

The checks of the ECO layout gave the following results.

.. table:: ECO checks

   ========================  ===================================================
   Check                     Result
   ========================  ===================================================
   equivalence               eqcheck EQUIVALENT (exit 0) for the patched RTL
                             against its netlist and for that netlist against
                             the ECO's routed netlist; the stage's own check:
                             52,523 points by signature, 0 differ
   load-enable check         PASS: 0 flip-flops of the load enables reset by
                             presetn (FAIL on the base's routed netlist)
   scan shift                PASS through 16 chains, 16,268 scan flip-flops
   reset testbench           10 of 11 runs pass on the routed netlist from the
                             unknown start, debug_cut (B1) and snapshot_cut
                             (B6) among them; freeze_switch fails (case F1)
   frozen                    sign-off [frozen] against the base (base_layers,
                             placement, ports, pins, pin_order, outline): PASS,
                             6 of 6 items
   ========================  ===================================================

3 Not run
=========

The whole sign-off of the ECO (signoff/cabourg_et_eco.toml) was not run,
so neither its slack, electrical, DRC and LVS nor the figures of section 5
of the plan are measured on the ECO layout. The base under it fails
sign-off (run r24), and the ECO carries those failures. The mapping uses 11
to 12 gates an instance where the plan counts 9, since its search builds
chains of the island's gate types. The reset testbench was run from the
unknown start only.
