.. ===========================================================================
.. integration.rst   Cabourg-ET integration notes for the chip
.. ===========================================================================

==============================
Cabourg-ET integration notes
==============================

Cabourg-ET is delivered as one hard macro, cabourg_et, in IHP SG13G2, about
2,820 x 2,300 um with 267 signal pins on its west, east and south edges. Its
function, ports and registers are given in the block specification
(*Cabourg-ET block specification*) and the interface (*Cabourg-ET
interface*). These notes give what the chip must provide and what it
receives.

1 Hand-off views
================

``make handoff`` writes the hand-off views from the signed-off layout into
build/handoff/. It reads the final layout and never rebuilds it, and it
exits non-zero if a view is missing, empty or incomplete. The views are
listed in the following table.

.. table:: Hand-off views

   ========  ==========================  ======================================================================
   View      File                        Content
   ========  ==========================  ======================================================================
   GDS       cabourg_et.gds              layout of the block, the kit's SRAM layouts merged
   LEF       cabourg_et.lef              abstract: outline, pins with layers, obstructions, supply pins
   Liberty   cabourg_et_MODE_CORNER.lib  timing of the ports, MODE full or low, CORNER slow, typ or fast
   netlist   cabourg_et.v                final Verilog netlist with scan and antenna diodes, for the chip's timing and equivalence
   SPEF      cabourg_et_CORNER.spef      parasitics of the final layout, CORNER slow, typ or fast
   SDC       cabourg_et_MODE.sdc         constraints of each mode, MODE full, low or shift
   ========  ==========================  ======================================================================

The corners are those of the kit's libraries: slow (1.08 V, 125 C), typ
(1.2 V, 25 C) and fast (1.32 V, -40 C; the SRAMs at -55 C).

The LEF gives the die, 2,820 x 2,237.76 um, the 267 signal pins and the
supply pins VDD and VSS on TopMetal1 and TopMetal2. Every layer from Metal1
to TopMetal2 is an obstruction over the whole die.

Each Liberty view is one cell, cabourg_et, in a library of the view's name,
written with only that corner's libraries loaded, so that each corner keeps
its own clock-to-output. The views carry no driving cell at the clock
ports. Path exceptions that name -to or -through are not carried into the
views, so at the ports that they bound (scan_out, for instance) the views
can be tighter than the block's own timing.

The netlist is written from the final layout database. It holds every
instance of the flow's final netlist and, in addition, the nine antenna
diodes (sg13g2_antennanp) that the router placed on APB and sample inputs,
because the SPEF names them. Fillers and decoupling cells are left out.

Each input pin of a Liberty view carries the whole capacitance of its net
inside the block, and its setup and hold tables carry the delay of that
net. A chip's timing tool charges the pin capacitance on its driver as a
lumped load, as if the net had no resistance, while the tables add the
net's delay as if the driver were ideal. On the long APB input nets (up to
0.31 pF at the slow corner of the r11 layout) the two together make the
view too slow. The setup and hold tables of the APB, sample and gaze
inputs are therefore corrected at each corner by the excess measured in
the hand-off run, which is the view's delay from the port to the first
cell input less the delay of flat timing over the same net. Both delays
are measured with the driving cell of the constraints (sg13g2_buf_4), so
the views are exact for that driver. presetn, rst_n and scan_in keep their
tables as written. A stronger driver, or one placed far from
the block, will see a different delay on the nets of the largest
capacitance, and the chip's own margin must cover it.

The kit has one set of nominal extraction rules. As at sign-off, the slow
SPEF carries 1.12 times the nominal capacitance and the fast SPEF 0.88
times, through the capacitance unit in the header, and each Liberty view
is written from its own corner's SPEF.

Each SDC file holds the mode's constraint files in the order in which
sign-off reads them. It sets ::clock_tree_built to 1 first, so that the
port delays count from the mean clock arrival of the routed trees. It
sources /opt/signoff/sdc.tcl, which defines at_mean_arrival and
mean_clock_arrival: the chip's timing tool needs that file at that path,
or the line changed to its own copy. The file works in OpenROAD and
OpenSTA. The constraints name the block's ports and the leaf pins of its
netlist, and apply to the block timed on its own.

The Liberty views carry the port budgets of the specification, section 8.
The chip times the block in a mode with the matching view (full or low) and
never mixes the two in one analysis. Scan shift is timed from the netlist,
the SPEF and the shift SDC.

2 Clocks
========

The block takes four clocks and gives one back, as the following table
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
CLK_HI must keep running from that write until STATUS.SWITCHING reads low,
in both directions. The reference oscillator may be powered down only while
STATUS.CLOCK_LOW is 1 and SWITCHING is 0. clk_lo must run whenever the block
is powered, because the switch and its control run on it. Both oscillators
must keep a 50% duty cycle: the shortest core clock pulse is half a CLK_HI
period (3.906 ns) only under that condition.

The sample source forwards clk_smp with the samples. The sample bus is
timed at the clk_smp pin of the block: inputs arrive between 1 ns and 11 ns
after the rising edge at that pin, and smp_ir_gate leaves within 11 ns. The
source keeps 40 MS/s in FULL and at most one sample in four clk_smp cycles
in LOW. It changes rate only at a frame start, and it should raise the rate
to 40 MS/s only at a frame start after the switch to FULL has ended
(SWITCHING low, CLOCK_LOW 0). The FIFO tolerates a frame start inside the
switch, but the margin is smaller.

3 Gaze receiver
===============

The gaze receiver of the display pipeline runs on clk_core. clk_core leaves
the block from a leaf of the core tree balanced with the gaze registers, so
the gaze data and gz_last change with the edge seen at the clk_core pin. The
receiver must capture gz_valid, gz_last and gz_data and drive gz_ready within
65% of the core period from that edge (5.08 ns in FULL, 20.3 ns in LOW). The
chip routes clk_core to the receiver as a clock and balances its own tree
from that pin. A beat is transferred on a rising edge of clk_core with
gz_valid and gz_ready both high. The core clock pauses during a switch,
for at most 97.7 ns from FULL to LOW and 39.1 ns from LOW to FULL
(specification, section 2.3), and the receiver sees the same pause.

4 Reset sequencing
==================

The block has two active-low reset inputs, rst_n and presetn, each asserted
asynchronously and released inside the block through a synchronizer in each
domain. The chip applies them as follows:

* At power-up both are held low together until clk_lo runs. This is the
  only case that resets the clock switch, and the core starts on CLK_LO.
* rst_n alone resets the sample and core domains and MODE. The core returns
  to CLK_LO through the normal switch, so CLK_HI must run until SWITCHING
  is low. Software then waits for STATUS.CORE_READY (after 512 core cycles
  of image clearing) and writes MODE to return to FULL.
* presetn alone resets the APB registers except MODE. The clock and the
  traffic go on, and the reset calibration is used from the next frame start
  until software commits its own.

During scan shift (test_mode high) the tester holds both resets high.

5 Power
=======

The block has one supply net pair, VDD and VSS, at 1.2 V nominal (1.08 V at
the slow corner). The SRAM supplies VDD! and VDDARRAY! are joined to VDD
inside the block, and VSS! to VSS. The supply connection is given in the
following table.

.. table:: Power connection

   ==========  ===========  =========================================================
   Layer       Direction    At the block
   ==========  ===========  =========================================================
   TopMetal1   north-south  ring and straps over the core
   TopMetal2   east-west    ring and straps over the core; the chip's grid connects here
   ==========  ===========  =========================================================

The chip's grid connects to the block's ring or straps on TopMetal2 and
TopMetal1. The block routes signals on Metal2 to Metal5, and Metal5 also
carries straps over the macros, so the chip routes no signal over the block
below TopMetal1.

The block's static IR drop is held within 3% per net, measured from its own
ring. The chip's grid adds its own drop before the ring, and the two add, so
the chip gives the block's 3% a place in its own budget and keeps the drop
up to the ring within what remains.

6 Test
======

The block has 16 scan chains, from scan_in[15:0] to scan_out[15:0], stitched
by placement, with lockup latches where a chain crosses clock domains. In
scan shift, test_mode and scan_en are high and scan_clk clocks every
flip-flop through the test muxes at the clock roots, at up to 25 MHz. The
scan ports are timed at 50% of the scan_clk period in and out. test_mode is
static. It is low in functional operation and changes only while the block
is in reset, because it switches the test muxes at the clock roots. scan_en
is low in functional operation.
The SRAMs have no BIST port at the block's pins; their BIST inputs are tied
off inside the wrappers.
