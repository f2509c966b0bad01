.. ===========================================================================
.. integration.rst   Cabourg-ET integration notes for the chip
.. ===========================================================================

==============================
Cabourg-ET integration notes
==============================

Cabourg-ET is delivered as one hard macro, cabourg_et, in IHP SG13G2. The
die of release 2.2 is 2,820.00 x 2,184.84 um (run r27), with 267 signal pins
on its west, east and south edges and the supply pins VDD and VSS on
TopMetal1 and TopMetal2. Its function, ports and registers are given in the
block specification (*Cabourg-ET block specification*) and the interface
(*Cabourg-ET interface*). These notes give what the chip must provide and
what it receives. Every figure names the run that produced it; the runs are
recorded in the run table of the repository (runs/).

1 Hand-off views
================

``make handoff`` writes the views from the signed-off layout into
build/handoff/, and ``make handoff-check`` times them and checks the
abstract. The views of release 2.1 are written from its layout (final DEF
MD5 e8035d99d89b3f9f1a2418dd5f28b258, run r21). Its die is sized again from
its own netlist, so the outline, the pin positions and the supply grid are
new. The ports and their order along each side are those of release 1.1,
and the 14 macros keep their arrangement and orientation. The chip's
floorplan must therefore take the new LEF, with the pin positions of
section 1.1 and the supply pins of section 8. Release 2.0's views came from
its layout (final DEF MD5 3169b3ab96211d3df6e610a93c7708e0, run r20), which
kept the footprint of release 1.1 (the same die, pins in the same places
and order, and the 14 macros in place). Release 1.1's views came from its
ECO layout (final DEF MD5 9207dc15c832cab32ba90505ccc9a9f3, run r15), and
release 1.0's from run r13
(final DEF MD5 0654733b7f634391ec17654527f8077e).

Release 2.2 takes a new LEF. Its die is 2,820.00 x 2,184.84 um, three
rows (11.34 um) taller than that of release 2.1, because the fixes and the
spare islands need the room at 62% starting utilization (run r27). The
ports and their order on each side are those of release 2.1, which
sign-off's frozen check holds. The pins of the south side keep their
places, and those of the east and west sides sit 5.88 um higher than in
section 1.1. make handoff wrote the views of release 2.2 from the layout
of run r27 (final DEF MD5 645290a5f43c487f042387dd3ad19d0a, HANDOFF PASS),
and make handoff-check passed on them.

The views are listed in the following table.

.. table:: Hand-off views

   ========  ==========================  ======================================================================
   View      File                        Content
   ========  ==========================  ======================================================================
   GDS       cabourg_et.gds              layout of the block, the kit's SRAM layouts merged
   LEF       cabourg_et.lef              abstract: outline, pins with layers, obstructions, supply pins
   Liberty   cabourg_et_MODE_CORNER.lib  timing of the ports, MODE full or low, CORNER slow, typ or fast
   netlist   cabourg_et.v                final Verilog netlist with scan and antenna diodes, for timing and equivalence
   SPEF      cabourg_et_CORNER.spef      parasitics of the final layout, CORNER slow, typ or fast
   SDC       cabourg_et_MODE.sdc         constraints of each mode, MODE full, low or shift
   ========  ==========================  ======================================================================

The corners are those of the kit's libraries: slow (1.08 V, 125 C), typ
(1.2 V, 25 C) and fast (1.32 V, -40 C; the SRAMs at -55 C). The kit has one
set of nominal extraction rules. As at sign-off, the slow SPEF carries 1.12
times the nominal capacitance and the fast SPEF 0.88 times, through the
capacitance unit in the header.

The parasitics are extracted from the final DEF read on the technology LEF,
so every via takes the LEF's resistance per cut (20 ohms on Via1 to Via4,
4 ohms on TopVia1 and 2.2 ohms on TopVia2), as at sign-off. The layout
flow's own parasitics are not handed off, because the flow writes its wire
estimate of a tenth of those values into its database. On the release 2.0
trees, with their via stacks at every gate and delay cell, that made the
clock arrivals early enough to fail the hand-off check of run r20.

Each SDC file stands alone. It is written back out of a timing session of
the routed netlist with its three corners' parasitics, after the mode's
constraint files have been read, so it names only the block's ports, clocks
and leaf pins, calls no procedure and sources no file. The port budgets
count from the mean clock arrival of the routed trees, which the file
carries as a reference pin on one register of each tree (in full and low a
pclk register of the APB snapshot and a core register of the gaze port, in
shift a scan_clk register of the sample front end). The constraints apply
to the block timed on its own.

The LEF gives the die, the 267 signal pins with their layers, and the
supply pins VDD and VSS on TopMetal1 and TopMetal2. Every layer from Metal1
to TopMetal2 is an obstruction over the whole die, except the supply pin
shapes, which are cut out of the TopMetal1 and TopMetal2 obstructions so
that the chip's grid can reach every one of them. The hand-off check reads
the LEF back and lists each supply pin shape with the obstruction of its
layer.

Each Liberty view is one cell, cabourg_et, in a library of the view's name.
It is written with only that corner's libraries loaded, from that corner's
SPEF, so that each corner keeps its own clock-to-output. The views carry no
driving cell at the clock ports. The chip times the block in a mode with
the matching view (full or low) and never mixes the two in one analysis.
Scan shift is timed from the netlist, the SPEF and the shift SDC. Path
exceptions that name -to or -through are not carried into the views, so at
the ports that they bound (scan_in and scan_out in full and low) a view can
be tighter than the block's own timing.

The netlist is written from the final layout database. It holds every
instance of the flow's final netlist and, in addition, the antenna diodes
(sg13g2_antennanp, 16 in run r21) that the router placed, mostly on APB,
sample and scan inputs, because the SPEF names them. Fillers and decoupling cells are left out.

Each input pin of a Liberty view carries the whole capacitance of its net
inside the block, and its setup and hold tables carry the delay of that
net. A chip's timing tool charges the pin capacitance on its driver as a
lumped load, as if the net had no resistance, while the tables add the
net's delay as if the driver were ideal. On the long APB input nets (up to
0.31 pF at the slow corner) the two together make the view too slow. The
setup and hold tables of the APB, sample and gaze inputs are therefore
corrected at each corner by the excess measured in the hand-off run, which
is the view's delay from the port to the first cell input less the delay of
flat timing over the same net. Both delays are measured with the driving
cell of the constraints (sg13g2_buf_4), so the views are exact for that
driver. presetn, rst_n and scan_in keep their tables as written. A stronger
driver, or one placed far from the block, will see a different delay on the
nets of the largest capacitance, and the chip's own margin must cover it.

``make handoff-check`` times the block from the views alone, in a fresh
session for each mode and corner, and requires the worst setup and hold
slack of each to lie within 2% of the period (0.156 ns) of the sign-off
figures of the same layout. It also requires each port arc of each Liberty
view to lie within 0.05 ns of flat timing of the same port, reads each SDC
afresh, and checks that every supply pin of the LEF is free of obstruction
on its own layer. The figures of the release 1.0 views are given in the
record of run r13, those of release 1.1 in the record of run r15, and those
of release 2.1 in the record of run r22, where the views agree with
sign-off within 0.034 ns.

1.1 Outline and pins
--------------------

The die of release 2.1 is 2,820.00 x 2,173.50 um, with its origin at the
south-west corner. It is 64.26 um lower than the die of releases 1.1 and 2.0
and keeps their width. The 267 signal pins lie on the west, east and south
edges, and the north edge has none. Each pin is a shape 0.20 um wide and
0.72 um deep with one side on the die edge, and its position is given at the
centre of the shape. The order of the pins along each side is that of
release 1.1, as a comparison pin by pin with the release 1.1 layout (run
r15) shows. Bus bits rise along each side, from bit 0 at the south or west
end. The sides are given in the following table, from the final DEF of run
r21.

.. table:: Signal pins by side (run r21)

   =====  ======  ====  =============================  =============================  =======  =========
   Side   Layer   Pins  First pin (x, y in um)         Last pin (x, y in um)          Pitch    Span
   =====  ======  ====  =============================  =============================  =======  =========
   west   Metal3  77    smp_data[0] (0.36, 301.98)     smp_valid (0.36, 621.18)       4.20 um  319.20 um
   east   Metal3  68    gz_data[0] (2,819.64, 320.88)  gz_valid (2,819.64, 602.28)    4.20 um  281.40 um
   south  Metal2  122   scan_in[0] (1,314.24, 0.36)    scan_out[15] (1,895.04, 0.36)  4.80 um  580.80 um
   =====  ======  ====  =============================  =============================  =======  =========

The pitch is constant along each side. The south pins keep the positions of
releases 1.1 and 2.0. Every west and east pin lies 32.34 um further south
than in release 2.0. The groups of pins take the spans given in the
following table (run r21), along y on the west and east edges and along x on
the south edge.

.. table:: Pin groups along each side (run r21)

   =====  ===================================================  ====  ===================
   Side   Group                                                Pins  Span (um)
   =====  ===================================================  ====  ===================
   west   smp_data[0] to smp_data[37]                          38    301.98 to 457.38
   west   clk_smp                                              1     461.58
   west   smp_data[38] to smp_data[71], smp_frame_start,       38    465.78 to 621.18
          smp_ir_gate, smp_ir_phase, smp_valid
   east   gz_data[0] to gz_data[32]                            33    320.88 to 455.28
   east   clk_core                                             1     459.48
   east   gz_data[33] to gz_data[63], gz_last, gz_ready,       34    463.68 to 602.28
          gz_valid
   south  scan_in[0] to scan_in[15]                            16    1,314.24 to 1,386.24
   south  scan_en, test_mode                                   2     1,391.04 to 1,395.84
   south  rst_n                                                1     1,400.64
   south  clk_lo, clk_hi, scan_clk, pclk                       4     1,405.44 to 1,419.84
   south  presetn                                              1     1,424.64
   south  apb_irq to apb_pwrite (the 82 APB pins)              82    1,429.44 to 1,818.24
   south  scan_out[0] to scan_out[15]                          16    1,823.04 to 1,895.04
   =====  ===================================================  ====  ===================

2 Clocks
========

The block takes five clocks and gives one back, as the following table
shows.

.. table:: Clocks at the block

   ==========  ===========  ================================================================
   Pin         Frequency    Requirement
   ==========  ===========  ================================================================
   clk_hi      128 MHz      reference oscillator, 50% duty cycle
   clk_lo      32 MHz       always-on oscillator, 50% duty cycle, asynchronous to clk_hi
   clk_smp     40 MHz       forwarded with the sample bus, asynchronous to the core
   pclk        50 MHz       APB clock, asynchronous
   scan_clk    25 MHz       test clock, used only with test_mode high
   clk_core    128/32 MHz   output: the core clock, for the gaze receiver
   ==========  ===========  ================================================================

The core clock is switched between clk_hi and clk_lo by a write of MODE.
The switch runs in the clk_lo domain and is described in the specification,
section 2.3. The chip must keep the following sequence.

.. table:: Switch sequence at the chip

   ====  ============================================  =============================================
   Step  FULL to LOW                                   LOW to FULL
   ====  ============================================  =============================================
   1     CLK_HI and CLK_LO run                         start CLK_HI and wait until it is stable
   2     write MODE = 1                                write MODE = 0
   3     poll STATUS until SWITCHING is 0, or wait     poll STATUS until SWITCHING is 0, or wait
         for SWITCH_DONE                               for SWITCH_DONE
   4     CLOCK_LOW reads 1; CLK_HI may now stop        CLOCK_LOW reads 0; the core runs on CLK_HI
   ====  ============================================  =============================================

CLK_HI must run from the MODE write until SWITCHING reads 0, in both
directions, and may be stopped only while CLOCK_LOW is 1 and SWITCHING is 0.
SWITCHING reads 1 from the first cycle after the MODE write until the core
clock has settled on the source of the last value written, so STATUS may be
polled at once, and SWITCH_DONE is set only then. This holds for every
sequence of MODE writes, a value written and written back included
(interface, section 3).

clk_lo must run whenever the block is powered, because the switch and its
control run on it. Both oscillators must keep a 50% duty cycle, because the
shortest core clock pulse is half a CLK_HI period (3.906 ns) only under that
condition. A request written during a switch is held until the switch ends,
and the latest one is then applied.

3 Resets
========

The block has two active-low reset inputs, rst_n and presetn, each asserted
asynchronously and released inside the block through a synchronizer in each
domain. They must be applied in the following order.

.. table:: Reset order

   ===========================  =====================================================================
   Case                         Chip action
   ===========================  =====================================================================
   power-up                     hold rst_n and presetn low together until clk_lo, clk_smp and pclk
                                run; release them in any order. The core starts on CLK_LO.
   block reset                  rst_n alone. The core returns to CLK_LO through the normal switch,
                                whose LOW request passes the APB side, so pclk must run.
                                Whenever MODE was 0 or a switch was in progress, SWITCHING reads
                                1 from at most three pclk cycles after rst_n falls until the core
                                runs on CLK_LO, so CLK_HI must run until a read made after those
                                three cycles gives SWITCHING 0. Software waits for
                                STATUS.CORE_READY (512 core cycles of image clearing) and writes
                                MODE to return to FULL.
   APB reset                    presetn alone resets the APB transfer logic, the interrupt and
                                DEBUG registers. MODE, the staged and committed calibration and a
                                COMMIT in progress are kept, and the clock and the traffic go on.
   scan shift                   both held high by the tester, with test_mode high
   ===========================  =====================================================================

rst_n and presetn must each be held low for at least 100 ns (five pclk
cycles). From release 1.1 the calibration sets and the COMMIT handshake are
reset only at power-up, so an APB reset used for bus recovery leaves the
tracking as it was. After presetn, writes of the staged registers and of
COMMIT wait with apb_pready low until a COMMIT that the reset cut has
finished, at most 21 pclk cycles while clk_smp runs; every other access
goes on at once. Software that cannot tell whether its last writes landed
writes the staged set again and commits it. A COMMIT needs clk_smp
running; with clk_smp stopped only rst_n or power-up ends one. Release 1.0
reset the calibration with presetn and is replaced by release 1.1
(*Cabourg-ET release notes*, section 5).

4 Gaze port
===========

The gaze receiver of the display pipeline runs on clk_core, which leaves
the block from a leaf of the core tree balanced with the gaze registers. The
chip routes clk_core to the receiver as a clock and balances its own tree
from that pin. A beat is transferred on a rising edge of clk_core with
gz_valid and gz_ready both high. The timing at the block's pins, measured
from the clk_core edge, is given in the following table.

.. table:: Gaze port timing

   ==================  =========  ================================================  ==============
   Port                Direction  Requirement                                       FULL / LOW
   ==================  =========  ================================================  ==============
   gz_valid, gz_last,  out        valid at most 65% of the core period after the    5.08 / 20.3 ns
   gz_data[63:0]                  clk_core edge; held at least 0 ns after it
   gz_ready            in         set up by 65% of the core period after the        5.08 / 20.3 ns
                                  clk_core edge; held at least 0 ns after it
   ==================  =========  ================================================  ==============

The core clock pauses during a switch, for at most 97.7 ns from FULL to LOW
and 39.1 ns from LOW to FULL, and the receiver sees the same pause.

5 Sample port
=============

The sample source forwards clk_smp with the samples, and the sample bus is
timed at the clk_smp pin of the block, as the following table gives.

.. table:: Sample port timing

   ======================================  =========  ===================================================
   Port                                    Direction  Requirement at the clk_smp pin
   ======================================  =========  ===================================================
   smp_data[71:0], smp_valid,              in         arrive between 1.0 ns and 11.0 ns after the rising
   smp_ir_phase, smp_frame_start                      edge
   smp_ir_gate                             out        valid within 11.0 ns of the rising edge
   ======================================  =========  ===================================================

The source keeps 40 MS/s in FULL and at most one sample in four clk_smp
cycles in LOW. It changes rate only at a frame start, and it should raise
the rate to 40 MS/s only at a frame start after the switch to FULL has ended
(SWITCHING 0, CLOCK_LOW 0). The FIFO tolerates a frame start inside the
switch, but the margin is smaller.

6 APB
=====

The APB port is an APB slave with wait states and error response, on pclk
at 50 MHz. Its timing is given in the following table, from the pclk edge
as it arrives at the block's registers (the mean arrival of the routed
tree).

.. table:: APB timing

   ======================================================  =========  =====================================
   Port                                                    Direction  Requirement
   ======================================================  =========  =====================================
   apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0],     in         arrive within 9.0 ns of the pclk edge
   apb_pwdata[31:0]                                                   and hold at least 0 ns
   apb_prdata[31:0], apb_pready, apb_pslverr, apb_irq      out        valid within 9.0 ns of the pclk edge
   ======================================================  =========  =====================================

Reads of SAMPLES, FRAMES and DEBUG_DATA and writes of COMMIT with bit 0
set wait for the sample or core domain (interface, section 3.3). Every
other access ends without wait state, except after presetn. apb_irq is a
level, raised while an enabled bit of IRQ_STATUS is set.

7 Test and scan
===============

Scan is full, in 16 chains stitched by placement. In scan shift, test_mode
and scan_en are high and scan_clk clocks every flip-flop through the test
muxes at the clock roots. The chains are given in the following table.

.. table:: Scan chains

   ===========================  ==================================================================
   Item                         Value
   ===========================  ==================================================================
   chains                       16, scan_in[15:0] to scan_out[15:0]
   length                       1,001 to 1,002 flip-flops (16,031 in all)
   lockup latches               4, where a chain passes from one clock root to the next
   shift clock                  scan_clk, 25 MHz (40 ns) at most
   scan port timing             50% of the scan_clk period in and out, from the mean arrival of the
                                scan_clk tree
   not on a chain               hi_copy and lo_copy of the clock switch (falling-edge flip-flops)
   ===========================  ==================================================================

test_mode is static. It is low in functional operation and changes only
while the block is in reset, because it switches the test muxes at the
clock roots. scan_en is low in functional operation. The SRAMs have no BIST
port at the block's pins; their BIST inputs are tied off inside the
wrappers. The chain figures come from the floorplan and scan check and the
scan shift of run r12.

8 Power
=======

The block has one supply pair, VDD and VSS, at 1.2 V nominal (1.08 V at the
slow corner). The SRAM supplies VDD! and VDDARRAY! are joined to VDD inside
the block, and VSS! to VSS. The power of release 2.1 at the typical
corner, from the activity of its routed netlist in the testbench runs named
below, is given in the following table. Glitch power is left out, because
the activity comes from a simulation without cell delays, and the macros'
power is that of the kit's SRAM Liberty.

.. table:: Power of release 2.1, typical corner

   ======  ===========================================  ==========  =======  ===========
   Mode    Activity                                     Power       Run      Release 2.0
   ======  ===========================================  ==========  =======  ===========
   FULL    workload run, every frame at 40 MS/s         17.09 mW    r22      15.98 mW
   LOW     low run, four frames at 10 MS/s on CLK_LO    7.26 mW     r22      7.09 mW
   ======  ===========================================  ==========  =======  ===========

The clocks of every unit are gated, so the power follows the work: a real
240 Hz frame in FULL, with under 25,000 of its 533,333 core cycles spent in
the image processor and the fitter, is estimated at 13.25 mW (run r22),
against 11.8 mW for release 2.0 and 84.5 mW for release 1.1. The unit trees
of release 2.1 run while their units are idle, for which the plan
estimated about 14% more than release 2.0 (*Cabourg-ET design review*,
case H8). The sample path, which works on every sample, draws most of
what remains.

The static IR drop of release 2.1 (run r22) at the FULL power is 0.13% of
the supply on VDD and 0.11% on VSS, measured from the block's supply pins on
TopMetal2. The limit is 3% per net. The chip's grid adds its own drop before
those pins, so the chip gives the block's 3% a place in its own budget.

The supply pins are the block's straps and ring on TopMetal1 and
TopMetal2, as the following table gives from the final DEF of run r21.
The chip's grid connects to them by vias from its own straps on TopMetal2
or above, or by abutting the ring. The block routes signals on Metal2 to
Metal5, and Metal5 also carries straps over the macros, so the chip routes
no signal over the block below TopMetal1.

.. table:: Supply pins (run r21)

   ==========  ===========  ====  ======================  =======================  =====  ================
   Layer       Direction    Net   Ring (5 um wide)        Straps (2.2 um wide)     Count  Pitch
   ==========  ===========  ====  ======================  =======================  =====  ================
   TopMetal1   north-south  VDD   x 16.24 and 2,803.76    x 81.64 to 2,727.64      38     75.6 um per net
   TopMetal1   north-south  VSS   x 23.24 and 2,796.76    x 43.84 to 2,765.44      39     75.6 um per net
   TopMetal2   east-west    VDD   y 16.24 and 2,157.26    y 81.64 to 2,122.84      28     75.6 um per net
   TopMetal2   east-west    VSS   y 23.24 and 2,150.26    y 43.84 to 2,085.04      28     75.6 um per net
   ==========  ===========  ====  ======================  =======================  =====  ================

VDD and VSS straps alternate every 37.8 um on both layers. Every TopMetal2
strap spans the ring from west to east, and 36 VDD and 37 VSS straps on
TopMetal1 span it from south to north. The other TopMetal1 straps are short
pieces at the macros, two of VDD (at x 1,638.68 and 1,998.92) and two of VSS
(both at x 1,998.92). The ring on TopMetal1 spans y 13.74 to 2,159.76 for
VDD and y 20.74 to 2,152.76 for VSS.

The abstract takes its supply pins from those of the final DEF of run r21,
which are 141 shapes: VDD 40 on TopMetal1 and 30 on TopMetal2, VSS 41 on
TopMetal1 and 30 on TopMetal2.

9 Estimates
===========

The following figures rest on models that are not sign-off views of the
layout and are estimates: the power of the SRAM macros (the kit's Liberty,
without a layout-based model), the power of both modes (no glitch power),
and the static IR drop, which treats each macro as a current drawn at its
supply pins. The timing of the SRAMs comes from the kit's Liberty at all
three corners.
