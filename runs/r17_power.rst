.. ===========================================================================
.. r17_power.rst   Power of release 1.1 by unit and kind
.. ===========================================================================

==============================================
r17: power of release 1.1 by unit and kind
==============================================

Run r17 split the power of release 1.1 by unit and by kind of cell, as the
basis of the clock gating of release 2.0. The release 1.1 layout is the ECO
layout of r14 (final DEF MD5 9207dc15c832cab32ba90505ccc9a9f3). Its FULL
power comes from the whole sign-off run of that layout, and its LOW power
from the sign-off power step alone on the same layout. Both were split by
scripts/power_breakdown.py, which reads the per-instance table of the power
step and the routed Verilog netlist. The register record of synthesis and
the activity of the workload gave the hold share of the flip-flops and the
busy duty of the units.

Nearly all of the power is spent in every clock cycle whatever the work.
Flip-flops take 57.6 mW and the clock tree 23.2 mW of the 85.88 mW of the
workload, while logic and macros take 5.0 mW. The fitter and the image
processor draw 58.0 mW together, and 99.4% of all flip-flop cycles hold
their value.

1 Measurement
=============

The runs, layout and activity of the two tables are given in the following
table. Both use the typical corner (typ_1p20V_25C) and the parasitics
extracted from the routed layout. The routed netlist of the LOW run is the
same file as that of the FULL run, byte for byte (MD5
13e5006e84269c115acdb895875c1ed7).

.. table:: Runs

   ======  ================================  =============  ==========  =========
   Table   Run                               Activity       Simulated   Total
   ======  ================================  =============  ==========  =========
   FULL    whole sign-off, verdict PASS      test=workload  1.865 ms    85.880 mW
   LOW     power step alone (--only power)   test=low       1.969 ms    27.245 mW
   ======  ================================  =============  ==========  =========

The activity comes from the sign-off's zero-delay simulation of the routed
netlist, with a transition rate and a static probability for every pin. The
LOW run was started with

::

   signoff run signoff/cabourg_et_eco.toml --only power -j 4 \
       -D power_run=test=low -D power_mode=low --out <folder>

and it reported

::

   PASS  power        6 of 6 items passed, 879 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=27.245

Release 1.0 measured 27.2 mW for the same run. The ECO of release 1.1
left the LOW power unchanged at the precision of that figure. The
breakdown of the FULL run was made with

::

   python3 scripts/power_breakdown.py build/signoff/cabourg_et/power/instances.tsv \
       --netlist build/signoff/cabourg_et/layout/final.v \
       --liberty sg13g2_stdcell_typ_1p20V_25C.lib \
       --liberty build/signoff/cabourg_et/power/macro0.lib \
       --liberty build/signoff/cabourg_et/power/macro1.lib \
       --liberty build/signoff/cabourg_et/power/macro2.lib \
       --report build/signoff/cabourg_et/report.json \
       --activity build/signoff/cabourg_et/activity/activity.tcl \
       --registers build/eco/synth/registers.tsv --frame-cycles 533333

with the kit's typical Liberty of the standard cells and the three macro
Liberty files that the power step wrote. The LOW breakdown used the same command
on the LOW run's files, without the activity, register and frame options.
The script takes about 35 s and 0.9 GB.

2 Kinds and units
=================

Every instance is given one kind by its cell and its connections:

* clock tree: buffers, inverters and delay cells whose output net reaches
  a clock pin of a flip-flop, latch, clock gate or macro through such
  cells only (2,978 cells).
* clock gates: sg13g2_slgcp and sg13g2_lgcp (19 cells, the 17 gates of the
  RTL and the two gates of the clock switch).
* flip-flops: sg13g2_sdfrbpq, sg13g2_dfrbpq and the four scan lock-up
  latches sg13g2_dllrq.
* macros: the 14 SRAMs.
* logic: every other cell, with hold buffers, ties, fill, the clock muxes
  and the OR of the clock switch.

A cell whose name begins with a unit's instance name belongs to that unit
(registers, gates and macros keep their RTL names, and their ties are named
after them). An unnamed cell is walked forward through
combinational cells to the first inputs of flip-flops, latches, clock
gates, macros and output ports that it reaches, and it belongs to the unit
that owns most of those endpoints. A clock tree cell belongs to a unit when
every sink it reaches is that unit's. A leaf buffer that drives
flip-flops of several units is split between them by its sinks (221
buffers, 1.627 mW in FULL), because the tree builder clusters leaves by
place and not by unit. Every other clock tree cell with sinks of several
units forms the row clock tree (161 cells). The row top holds the port
buffers and the fill cells, which the exported netlist leaves out.

3 FULL by unit and kind
=======================

The power of the workload run is given in the following table. The script
ends with a table total of 85.880 mW, equal to the sum of the power table
and to the sign-off report's total.

.. table:: Power in FULL, workload (mW)

   ==============  ==========  ===========  ==========  ======  ======  ======
   Unit            Clock tree  Clock gates  Flip-flops  Logic   Macros  Total
   ==============  ==========  ===========  ==========  ======  ======  ======
   u_fitter        10.848      0.006        31.969      0.527   0.000   43.350
   u_image_proc    3.062       0.005        11.181      0.278   0.146   14.673
   u_binner        1.601       0.028        3.984       0.409   3.322   9.344
   u_gaze_tx       1.158       0.000        4.809       0.010   0.000   5.977
   u_apb_regs      1.569       0.000        3.775       0.001   0.000   5.345
   u_smp_fifo      0.518       0.000        0.972       0.123   0.000   1.613
   u_smp_frontend  0.366       0.000        0.823       0.152   0.000   1.341
   u_clock_ctrl    0.047       0.006        0.136       0.026   0.000   0.215
   clock tree      3.983       0.000        0.000       0.000   0.000   3.983
   top             0.000       0.000        0.000       0.039   0.000   0.039
   total           23.152      0.045        57.649      1.565   3.468   85.880
   ==============  ==========  ===========  ==========  ======  ======  ======

Internal power is 67.45 mW of the total and switching power 18.39 mW.
The flip-flops' share is almost all internal power (57.42 mW), which is
the energy at their clock pins, since the power table gives 0.22 mW of
switching on their outputs. The clock tree's share is mostly the
switching of its nets (17.08 mW). The sign-off report groups the same
total as clock 23.27 mW, sequential 57.65 mW, combinational 1.49 mW and
macros 3.47 mW.

4 LOW by unit and kind
======================

The power of the low run on the same layout is given in the following
table. Its table total equals the sum of its power table and the LOW
report's total.

.. table:: Power in LOW, low run (mW)

   ==============  ==========  ===========  ==========  ======  ======  ======
   Unit            Clock tree  Clock gates  Flip-flops  Logic   Macros  Total
   ==============  ==========  ===========  ==========  ======  ======  ======
   u_fitter        2.733       0.002        8.127       0.118   0.000   10.979
   u_image_proc    0.777       0.002        2.964       0.142   0.293   4.178
   u_binner        0.407       0.007        1.016       0.107   1.160   2.698
   u_gaze_tx       0.292       0.000        1.259       0.003   0.000   1.553
   u_apb_regs      1.295       0.000        2.564       0.002   0.000   3.861
   u_smp_fifo      0.453       0.000        0.735       0.030   0.000   1.218
   u_smp_frontend  0.366       0.000        0.744       0.083   0.000   1.193
   u_clock_ctrl    0.038       0.003        0.085       0.018   0.000   0.144
   clock tree      1.411       0.000        0.000       0.000   0.000   1.411
   top             0.000       0.000        0.000       0.010   0.000   0.010
   total           7.771       0.014        17.493      0.514   1.452   27.245
   ==============  ==========  ===========  ==========  ======  ======  ======

The core units draw about a quarter of their FULL power, as their clock
does. The front end, the FIFO's write side and the APB side keep their own
clocks in LOW, and u_smp_frontend, u_smp_fifo and u_apb_regs together draw
6.27 mW, 23% of the LOW total.

5 Flip-flops, hold share and busy duty
======================================

The flip-flops of each unit and their hold share in the workload are given
in the following table. For each of the 16,035 kept register bits the
change share is the transition rate of its Q pin over the frequency of its
clock root, and the hold share is one minus that. The root is found by
tracing the clock pin back through buffers, clock gates and the clock
switch (clk_hi 128 MHz, clk_lo 32 MHz, clk_smp 40 MHz, pclk 50 MHz). The
column held is the sum of the hold shares, the flip-flops that a perfect
fine gate could stop in the average cycle. The hold share is an upper
bound on the share of cycles in which such a gate could be closed. The
column enable counts the bits that synthesis built with an enable
($_DFFE_ or $_SDFFE_).

.. table:: Flip-flops and hold share, workload

   ==============  ==========  ======  ==========  ======  =================================
   Unit            Flip-flops  Enable  Hold share  Held    Clock roots (bits)
   ==============  ==========  ======  ==========  ======  =================================
   u_fitter        8,981       8,920   0.9981      8,964   clk_hi 8,981
   u_image_proc    2,255       1,677   0.9911      2,235   clk_hi 2,255
   u_binner        1,491       643     0.9917      1,479   clk_hi 1,491
   u_gaze_tx       938         894     1.0000      938     clk_hi 938
   u_apb_regs      1,366       1,270   1.0000      1,366   pclk 709, clk_smp 361, clk_hi 296
   u_smp_fifo      511         465     0.9756      499     clk_smp 453, clk_hi 58
   u_smp_frontend  455         308     0.9337      425     clk_smp 455
   u_clock_ctrl    38          4       1.0000      38      clk_hi 17, clk_lo 13, pclk 6,
                                                           clk_smp 2
   total           16,035      14,181  0.9943      15,943
   ==============  ==========  ======  ==========  ======  =================================

The flip-flop cells of the layout are 16,039, the four more being the scan
lock-up latches (three in u_clock_ctrl, one in u_smp_frontend). The
layout keeps an older cell suffix on 241 bits of u_apb_regs (for example
commit_state[0]$_DFFE_PP0P_ where the record has $_DFFE_PN0P_), and these
bits were found by their source name.

The duty of the busy and valid signals of the workload is given in the
following table, as the static probability of the register's Q pin. The
image processor has no busy register. Its duty is taken from a NOR of
all three state bits (remap34572), the share of cycles outside PASS_IDLE.

.. table:: Busy duty, workload

   ============  =======================  ========  =============
   Unit          Signal                   Duty      Transitions/s
   ============  =======================  ========  =============
   u_fitter      fit_busy                 0.309675  5,362.6
   u_fitter      pkt_valid                0.000021  5,362.6
   u_image_proc  state not PASS_IDLE      0.197489  5,362.6
   u_image_proc  fit_start                0.000021  5,362.6
   u_image_proc  centroid_busy            0.001005  5,362.6
   u_gaze_tx     gz_valid                 0.000084  5,362.6
   u_gaze_tx     skid_valid               0.000000  0.0
   ============  =======================  ========  =============

The workload thus makes 2,681 fits and packets a second, one every 47,700
core cycles, with the image processor busy for about 9,400 cycles and the
fitter for about 14,800 of them. A packet keeps gz_valid high for 4.0
cycles, and the skid buffer of the gaze port is never used.

6 Estimate for a 240 Hz frame
=============================

A real FULL frame at 240 Hz lasts 533,333 core cycles (4.17 ms), of which
fewer than 25,000 are spent in the image processor and the fitter. The
power of such a frame was estimated from the workload, because no run of a
real frame exists. Each instance's power was split into a per-cycle part
and a work part. The per-cycle part is leakage, the clock gates, the clock
tree on a free-running clock, and the clock-pin internal power of
flip-flops on a free-running clock. The work part is the power of logic
and macros, the data transitions of flip-flops, and the clock power behind
the 17 gates of the RTL. The clock-pin and Q-pin energies of a flip-flop
were fitted by least squares over the 15,661 sg13g2_sdfrbpq_1 cells (19.68
fJ for a clock transition, 35.37 fJ for a Q transition). The work part of
the image processor and the fitter was scaled by 0.0924, the busy share of
the frame (25,000 / 533,333 = 0.0469) over that of the workload (0.3097 +
0.1975 = 0.5072). The gaze port's was scaled by 0.0895, 240 packets a
second against 2,681. Every other row was kept as in the workload.

The parts and the estimate are given in the following table.

.. table:: Estimate for a 240 Hz FULL frame (mW)

   ==============  =========  ======  ======  ========
   Unit            Per cycle  Work    Scale   Estimate
   ==============  =========  ======  ======  ========
   u_fitter        42.419     0.931   0.0924  42.505
   u_image_proc    14.078     0.594   0.0924  14.133
   u_binner        5.308      4.036   1       9.344
   u_gaze_tx       5.967      0.010   0.0895  5.968
   u_apb_regs      5.345      0.000   1       5.345
   u_smp_fifo      1.443      0.170   1       1.613
   u_smp_frontend  1.107      0.234   1       1.341
   u_clock_ctrl    0.189      0.026   1       0.215
   clock tree      3.980      0.003   1       3.983
   top             0.000      0.039   1       0.039
   total           79.837     6.042   .       84.487
   ==============  =========  ======  ======  ========

Release 1.1 would draw about 84.5 mW in a real 240 Hz frame, only 1.4 mW
less than in the workload, because 79.8 mW are spent in every cycle. By
kind the estimate is 23.07 mW of clock tree, 0.05 mW of clock gates, 57.20
mW of flip-flops, 0.84 mW of logic and 3.34 mW of macros. The estimate
rests on the following assumptions:

* The image processor and the fitter spend the same work per busy cycle as
  in the workload, and their busy cycles add up to at most 25,000 a frame.
  The workload's own frames hold about 24,200 busy cycles, close to the
  25,000.
* The front end, the FIFO and the binner see the same sample rate as in
  the workload. The binner's macro power (3.32 mW) is kept whole, although
  part of it is the image processor's reads of the banks.
* The APB traffic, the clock control and the shared tree are as in the
  workload.
* The per-cycle and work parts of a flip-flop follow the fit, whose
  residual is 12.5% rms on single cells.

7 Meaning for clock gating
==========================

The fitter holds the most clocked but idle flip-flops, 8,964 of the 15,943
of the block, then the image processor (2,235), the binner (1,479), the APB
registers (1,366) and the gaze port (938). The fitter, the image processor
and the gaze port together spend 62.5 mW a cycle in the workload, while
the first two are busy 31% and 20% of the cycles and the gaze port almost
never. Unit gates that stop these three subtrees while idle could save at
most 29.3 + 11.3 + 6.0 = 46.6 mW of the workload, and 41.2 + 13.8 + 6.0 =
61.0 mW of a 240 Hz frame, which would leave about 39 mW and 23.5 mW. These
are bounds for gates without cost that close exactly when the unit is
idle, and they count the leaves split between units as stopping too.

Inside the busy periods the flip-flops still hold in most cycles. The
fitter's bits change in 0.19% of all cycles, or about 0.6% of its busy
cycles. Fine gates below the unit gate can therefore stop most of the
flip-flop clock power (31.6 mW a cycle) that remains in its busy cycles. The APB side (5.35 mW in FULL,
3.86 mW in LOW) holds its value in every cycle of the workload and runs on
pclk and clk_smp, which LOW does not slow down. Gates on its write enables
therefore count most in LOW. The sample path (front end, FIFO and binner,
7.9 mW a cycle) has to run on every sample, but it holds in 93% to 99% of
its cycles, which makes it a case for fine gates only. The shared trunk (3.98 mW)
runs whatever the gating below it.

8 Checks of the script
======================

The script fails with exit status 1 on a missing file, a line it cannot
parse, an instance of the power table that is missing from the netlist
(fill cells apart), a netlist instance without power, and a table total
that differs by more than 0.1% from the sum of the power table or from the
sign-off report's total. It was seen to fail on three bad inputs. The
power table cut at 30,000,000 bytes, in the middle of line 557,171, gave

::

   power_breakdown: bad/instances_truncated.tsv:557171: 4 fields, 6 expected

The LOW power table given with the FULL report gave

::

   table total 27.245 mW, power table 27.245 mW
   power_breakdown: table total 27.245 mW differs from the report's 85.880 mW

and a netlist path that does not exist gave "No such file or directory".
The same runs on the right files passed, with a table total of 85.880 mW
and 27.245 mW.

9 Not checked
=============

The split into units rests on names and on the forward walk, and it was
not compared with a hierarchical netlist, which synthesis does not write.
The split of shared leaf buffers is by count of sinks, not by their load.
The sign-off report counts 0.07 mW more as clock than this breakdown does.
The clock muxes and the OR of the clock switch (0.026 mW) count as logic
here, and the rest of the difference was not traced to cells. The hold
share and the busy duty were computed for the workload only, not for the
low run. The activity comes from a simulation without cell delays, so
glitch power is missing from both runs, as the power step notes. The
workload's core clock toggles at 2.5416e8 transitions a second, 0.7% below
128 MHz, because it starts after reset, and the hold shares use the
nominal clock. The 240 Hz estimate was not checked against a simulation
of a real frame, which the testbench does not have.
