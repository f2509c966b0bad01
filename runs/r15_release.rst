.. ===========================================================================
.. r15_release.rst   Release 1.1 from a clean clone, release sign-off
.. ===========================================================================

==================================================
r15: release 1.1 from a clean clone, record FAIL
==================================================

Run r15 built release 1.1 from a clean clone of commit b6cd02f with an
empty build folder and signed it off with the release bars:

::

   make signoff THREADS=10 PNR_THREADS=8 SIGNOFF_FLAGS=--release

make eco-start confirmed the frozen inputs against eco/release_1.0.md5 and
rebuilt the release 1.0 layout (final DEF MD5
0654733b7f634391ec17654527f8077e, as in r13). make eco then applied the
patches of eco/ and wrote the ECO layout with the final DEF of r14 (MD5
9207dc15c832cab32ba90505ccc9a9f3), so the sign-off judged the layout of
r14. The rebuild and the ECO took 14 minutes together.

A first call with ``--release --record`` stopped before any check, because
the sign-off command takes the record only in a run of its own. The
release run then took 66 minutes, beside other work:

::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        19 of 19 items passed, 210 s
   PASS  crossings    24 of 24 items passed, 839 s
   PASS  equiv        6 of 6 items passed, 843 s
   PASS  slack        57 of 57 items passed, 1318 s
   PASS  frozen       7 of 7 items passed, 1371 s
   PASS  gatesim      24 of 24 items passed, 1910 s
   PASS  lvs          12 of 12 items passed, 3766 s
   PASS  drc          3 of 3 items passed, 3903 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 2780, recorded as 2768 (within 0.02)
   SIGNOFF FAIL cabourg_et (not signed off): 30 passed; failed: record; not applicable: lock, levels, faults

Every check but the record passed with the release bars. The record check
compared the run's figures with runs/signoff.csv, which still held release
1.0's. The slacks, power, areas, clock figures and bench figures lay within
2%, and only the count of endpoints under exceptions failed: the ECO's
netlist has 12 more of them (2,768 to 2,780), which follows from the two
new synchronizer flip-flops and the registers whose reset moved, though
the endpoints were not listed one by one. The record is renewed by a run
with --record (r16), after which a release run compares with the 1.1
figures. make signoff stopped at the failure, so the four-state reset
check and the scan shift did not run in r15.

1 Figures against release 1.0
=============================

The sign-off figures of release 1.0 (r13) and of r15 are given in the
following table. The budget of the record is 2% of the period, 0.156 ns in
full, 0.625 ns in low and 0.8 ns in shift.

.. table:: Sign-off figures, release 1.0 and 1.1

   ==================================  ===============  ===============
   Figure                              r13 (1.0)        r15 (1.1)
   ==================================  ===============  ===============
   setup slack, full, slow (ns)        +0.239           +0.229
   setup slack, low, slow (ns)         +1.201           +1.195
   setup slack, shift, slow (ns)       +13.113          +11.872
   hold slack, every mode, fast (ns)   +0.060           +0.060
   clock latency (ns)                  2.315            2.315
   clock skew (ns)                     0.365            0.365
   port skew (ns)                      0.137            0.136
   power, workload, FULL (mW)          85.85            85.88
   static IR drop, VDD                 0.126%           0.126%
   cell area (um2)                     2,188,308        2,188,952
   wire length (um)                    7,590,142        7,621,408
   registers                           16,033           16,035
   coverage, lines and branches        98.1%, 97.5%     98.1%, 97.5%
   mutants, all and control            96.7%, 90%       96.7%, 90%
   worst result latency (cycles)       24,276           24,276
   ==================================  ===============  ===============

The setup slack in full lost 0.010 ns on an unchanged path
(u_smp_fifo.rd_data[27] to u_binner.u_image_b.port_enable[3]) with no ECO
cell on it; rerouted wires near the corridor are the likely cause, which
was not traced. In shift the worst path is now apb_paddr to
apb_prdata[1] through the copied read logic, 1.24 ns shorter of slack,
which is 3.1% of the 40 ns period and more than the record's 2%. That
slack is not one of the recorded figures, and 11.87 ns remain. Why the
copied path is longer than the one it replaces was not traced. The project's clock report on the ECO layout
passed in every mode and corner: at the slow corner CORE reaches its 14,046
sinks in 2.198 to 2.450 ns (skew 0.252 ns) in full and 2.223 to 2.475 ns
in low, CLK_SMP its 1,272 sinks in 1.172 to 1.267 ns (skew 0.096 ns), as
in r12 within a picosecond.

2 ECO figures
=============

Sign-off's frozen check kept ports, pins, pin order, outline, placement and
the clock tree, with the 479 swept cells and the two new flip-flops as its
listed exceptions (signoff/cabourg_et_eco.frozen.toml, generated by make
eco). Its figures were cells_added 530, cells_removed 479, cells_resized 0,
cells_moved 0 (the ECO's goal is 0) and nets_rerouted 1,653. The ECO's
own figures count 1,044 rerouted nets; the difference between the two
counts was not traced.

3 Hand-off views
================

make handoff (HANDOFF_RESULTS at r15's ECO results, THREADS=3) wrote every
view from the ECO layout (HANDOFF PASS). It first stopped on a missing mode
table, because the configuration split had moved the modes into the shared
settings (tools/handoff.sh, mended in 9940d04). make handoff-check against
r15's sign-off report then failed on its own guard, since an ECO's report
also lists the start layout among its inputs; the report is now matched to
the layout by its variant folder (f38a90e), and a report of another layout
still fails the guard. The check then passed (HANDOFF CHECK PASS): the views
timed from themselves lie within 0.056 ns of sign-off in every mode and
corner (full slow setup +0.218 against +0.229 ns, fast hold +0.085 against
+0.060 ns), every port arc within 0.03 ns of flat timing, the three SDC
files read afresh with no message, and all 143 supply pin shapes are free.

4 Run r16: the record renewed
=============================

Run r16 repeated the whole sign-off on the same clean-clone build, updated
to commit 4d84ee9 (the final 1.1 testbench; make eco rebuilt the same ECO
DEF, MD5 9207dc15c832cab32ba90505ccc9a9f3), with the record taken:

::

   make signoff THREADS=14 PNR_THREADS=8 SIGNOFF_FLAGS=--record

::

   PASS  rtl          7 of 7 items passed, 3304 s
   PASS  frozen       7 of 7 items passed, 1490 s
   PASS  lvs          12 of 12 items passed, 4070 s
   PASS  drc          3 of 3 items passed, 4309 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabourg_et: 30 passed; not applicable: lock, levels, faults, record
   XCHECK PASS
   SCAN SHIFT PASS

runs/signoff.csv now holds the figures of release 1.1 (setup +0.229 ns,
hold +0.060 ns, power 85.88 mW, 2,780 excepted endpoints). The 1.1
testbench gave 98.4% of lines and 97.7% of branches, and the mutants check
caught 29 of 30 (18 of 20 in control logic). A release run against the
renewed record was not repeated in the time of this work, so the release
bars were applied only in r15, where the record was the one failure.
