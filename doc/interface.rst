.. ===========================================================================
.. interface.rst   Ports, registers and packet of cabourg_et
.. ===========================================================================

==========================
Cabourg-ET interface
==========================

1 Ports
=======

The block has 267 signal pins. The following table lists them by edge.
Every input is timed against the clock named beside it, and every output
leaves a register.

.. table:: Ports

   ========================  =====  ======  ========  =============================================
   Port                      Dir    Width   Clock     Function
   ========================  =====  ======  ========  =============================================
   clk_smp                   in     1       .         sample clock, 40 MHz, forwarded with the samples
   smp_data                  in     72      clk_smp   channels 0 to 3 in bits 11:0 to 47:36, x angle 59:48, y angle 71:60
   smp_valid                 in     1       clk_smp   sample strobe
   smp_ir_phase              in     1       clk_smp   1 marks an IR-off (ambient) sample
   smp_frame_start           in     1       clk_smp   with smp_valid, the first sample of a frame
   smp_ir_gate               out    1       clk_smp   request to gate the laser for one sample period
   gz_valid                  out    1       core      packet beat valid
   gz_last                   out    1       core      last of the four beats
   gz_data                   out    64      core      packet beat
   gz_ready                  in     1       core      receiver takes the beat
   clk_core                  out    1       .         core clock, balanced with the gaze registers
   pclk                      in     1       .         APB clock, 50 MHz
   presetn                   in     1       async     APB reset, active low
   apb_psel                  in     1       pclk      APB select
   apb_penable               in     1       pclk      APB enable
   apb_pwrite                in     1       pclk      APB write
   apb_paddr                 in     12      pclk      byte address, bits 1:0 ignored
   apb_pwdata                in     32      pclk      write data
   apb_prdata                out    32      pclk      read data
   apb_pready                out    1       pclk      transfer ends
   apb_pslverr               out    1       pclk      transfer failed
   apb_irq                   out    1       pclk      level interrupt
   clk_hi                    in     1       .         reference oscillator, 128 MHz
   clk_lo                    in     1       .         always-on oscillator, 32 MHz
   scan_clk                  in     1       .         test clock, 25 MHz
   rst_n                     in     1       async     block reset, active low
   test_mode                 in     1       static    1 selects scan_clk on every flip-flop
   scan_en                   in     1       scan_clk  scan shift enable
   scan_in                   in     16      scan_clk  scan chain inputs
   scan_out                  out    16      scan_clk  scan chain outputs
   ========================  =====  ======  ========  =============================================

A sample is taken on a rising edge of clk_smp with smp_valid high. Channel
values and angles are unsigned. smp_frame_start is read only with
smp_valid. smp_ir_gate rises at the clk_smp edge after the one that takes a
sample at which the x angle reverses (*Cabourg-ET block specification*,
section 3.1). It falls at the edge after the one that takes the next
sample, unless that sample reverses the angle again. The sample source is
expected to send that next sample as an IR-off sample (smp_ir_phase high).

A packet beat is transferred on a rising edge of clk_core with gz_valid and
gz_ready both high. gz_valid never falls before its beat is taken, and
gz_data and gz_last are stable while gz_valid is high. gz_ready may be held
low for any time.

APB follows the AMBA 3 APB protocol. Writes and reads complete with no wait
state except where section 3 says otherwise.

2 Packet
========

Every frame start produces one packet, sent after the frame has ended,
provided that each stall of gz_ready is shorter than a frame and that no
frame start finds 65,536 frame tokens waiting in the front end
(*Cabourg-ET block specification*, section 3.2.1). A frame ends
at the next frame start, so the last frame of a burst has its packet only
after one more frame start. Beat 0 leaves first. The fields of beat 0 are
given in the following table.

.. table:: Beat 0, header

   =======  ==============  ========================================================
   Bits     Field           Meaning
   =======  ==============  ========================================================
   63:56    frame           frame number, modulo 256, 0 for the first frame after rst_n
   55:48    flags           see the flag table
   47:44    glint_count     glints found, 0 to 8
   43:40    lost            packets lost to back-pressure since the previous packet, saturating at 15
   39:22    hit_total       samples accepted into the image, saturating at 262,143
   21:12    edge_count      pupil-edge points found, saturating at 512
   11:2     inlier_count    points of the last fit iteration that passed the residual test
   1:0      .               0
   =======  ==============  ========================================================

The flags are given in the following table. A flagged frame still has its
packet.

.. table:: Packet flags

   ===  ================  ======================================================================
   Bit  Flag              Set when
   ===  ================  ======================================================================
   0    DROPPED           some samples of the frame were not binned (clock switch, full FIFO)
   1    NO_FIT            the ellipse fields carry no fit (any cause below, or a degenerate fit)
   2    FIRST             the first frame after rst_n
   3    EDGE_OVERFLOW     more than 512 edge points were found; the list holds the first 512
   4    GLINT_OVERFLOW    more than eight glint candidates were found
   5    SATURATED         a sample met a bin whose count was already 1023
   6    FITTER_BUSY       the fitter still held the edge list when the image pass started
   7    SWITCH            the frame was in progress at a clock switch (DROPPED is set too), except
                          a frame that passed entirely while its frame token waited, which
                          carries DROPPED alone
   ===  ================  ======================================================================

NO_FIT is also set for a dropped frame, on edge overflow, with fewer than
five inliers in an iteration, on a pivot at or below the pivot limit, and
when the final conic is not a real ellipse. With NO_FIT set, beat 1 and
inlier_count are zero.

Beat 1 holds the ellipse, as given in the following table. Coordinates are
in bins, bin (x, y) covering x to x + 1.

.. table:: Beat 1, ellipse

   =======  ==============  ===================================================================
   Bits     Field           Format
   =======  ==============  ===================================================================
   63:51    centre_x        signed, 1/16 bin, saturating
   50:38    centre_y        signed, 1/16 bin, saturating
   37:26    semi_major      unsigned, 1/16 bin, saturating at 4095
   25:14    semi_minor      unsigned, 1/16 bin, saturating at 4095
   13:0     angle           signed, pi/16384 rad, major axis from +x towards +y, -pi/2 to pi/2
   =======  ==============  ===================================================================

Beats 2 and 3 hold the glints, 16 bits each: glint k stands in beat
2 + k / 4, bits 16 (k mod 4) + 15 to 16 (k mod 4). Each holds x in bits 15:8
(unsigned, 1/2 bin) and y in bits 7:0 (unsigned, 1/4 bin). Glints are
ordered by peak value, brightest first; of equal peaks the one earlier in
raster order comes first. Unused slots are zero.

Packets leave in the order in which their frames finish processing. A
packet marked FITTER_BUSY can therefore overtake the fitted packet of the
frame before it; the frame number tells them apart. Two packets that are
ready in the same cycle leave fitted packet first.

3 Registers
===========

Registers are 32 bits wide and word aligned. Bits not listed read as 0 and
ignore writes. An unmapped address reads 0, ignores writes and ends without
error. The registers are listed in the following table.

.. table:: Register map

   ======  =================  ======  ===========  ===================================================
   Offset  Name               Access  Reset        Fields
   ======  =================  ======  ===========  ===================================================
   0x000   ID                 RO      0xCAB00100   block and version
   0x004   MODE               RW      0x1          bit 0 LOW: 1 requests CLK_LO, 0 requests CLK_HI
   0x008   STATUS             RO      .            see below
   0x00C   IRQ_STATUS         W1C     0x0          bit 0 PACKET, 1 DROPPED, 2 SWITCH_DONE, 3 LOST
   0x010   IRQ_ENABLE         RW      0x0          same bits as IRQ_STATUS
   0x020   X_OFFSET           RW      0x000        bits 11:0, staged
   0x024   X_SCALE            RW      0x0100       bits 15:0, staged
   0x028   X_SHIFT            RW      0x00         bits 4:0, staged
   0x02C   Y_OFFSET           RW      0x000        bits 11:0, staged
   0x030   Y_SCALE            RW      0x0100       bits 15:0, staged
   0x034   Y_SHIFT            RW      0x00         bits 4:0, staged
   0x038   GLINT_THRESHOLD    RW      0xC00        bits 11:0, staged
   0x03C   PUPIL_THRESHOLD    RW      0x200        bits 11:0, staged
   0x040   FIT_REJECT         RW      0x004000     bits 23:0, staged
   0x044   COMMIT             WO/RO   0x0          write bit 0 = 1 commits the staged set; reads bit 0 = commit in progress
   0x048   DEBUG_CTRL         RW      0x0          bit 0 FREEZE
   0x04C   DEBUG_ADDR         RW      0x0000       bit 13 SPACE (0 bins, 1 edge list), bits 12:0 INDEX
   0x050   DEBUG_DATA         RO      .            the bin or edge point at DEBUG_ADDR
   0x100   SAMPLES            RO      0            samples taken with smp_valid; a read snapshots 0x100 to 0x10C
   0x104   OUTSIDE            RO      0            IR-on samples that mapped outside the image
   0x108   AMBIENT            RO      0            IR-off samples
   0x10C   DISCARDED          RO      0            samples not written to the FIFO for any other reason
   0x110   FRAMES             RO      0            frame starts seen by the binner; a read snapshots 0x110 to 0x128
   0x114   DROPPED            RO      0            frames flagged DROPPED
   0x118   LOST               RO      0            packets lost to back-pressure
   0x11C   HITS               RO      0            samples accepted into an image
   0x120   SATURATED          RO      0            samples that met a saturated bin
   0x124   LAST_HIT_TOTAL     RO      0            hit_total of the last finished frame
   0x128   FIFO_HIGH_WATER    RO      0            most entries ever held by the sample FIFO, output register included (0 to 17)
   ======  =================  ======  ===========  ===================================================

The bits of STATUS are given in the following table.

.. table:: STATUS

   ===  ============  ===================================================================
   Bit  Field         Meaning
   ===  ============  ===================================================================
   0    CLOCK_LOW     source of the core clock at the end of the last completed switch
                      handshake, 1 for CLK_LO
   1    SWITCHING     a clock switch is in progress or waiting
   2    CORE_READY    the core domain is out of reset and has cleared both images
   3    FROZEN        an image is held for the debug window
   4    COMMIT_BUSY   a COMMIT is in its handshake
   ===  ============  ===================================================================

SWITCHING reads 1 from the end of every MODE write until the clock switch
has answered a request raised after the last change of MODE. The switch
answers only with no switch in progress or waiting and the core clock on
the source that MODE requests. A write that leaves MODE unchanged holds
SWITCHING for two pclk cycles, or longer if a request is out, and so does a
written value that rst_n replaces before its synchronizer in pclk has taken
it, which leaves the core clock on its source. After rst_n sets MODE to
LOW, SWITCHING reads 1 from at most three pclk cycles after rst_n falls.
CLOCK_LOW keeps the old source during a switch. It changes only at the pclk
edge that ends a switch handshake, before which SWITCHING reads 1, and it
equals MODE.LOW whenever SWITCHING is 0, except in the first three pclk
cycles after rst_n falls. The handshake is given in the specification,
section 2.3.

IRQ_STATUS.PACKET is set when the last beat of a packet is taken.
IRQ_STATUS.SWITCH_DONE is set one pclk cycle after SWITCHING falls. MODE
writes made while SWITCHING is 1 share one SWITCH_DONE, and every MODE write
is followed by one, a write that leaves MODE unchanged included.
COMMIT_BUSY falls after the committed set has changed, which can be before
a frame uses it (section 3.1).

MODE is reset by rst_n and at power-up, not by presetn. The staged
calibration registers (0x020 to 0x040) and COMMIT are reset only at
power-up, with rst_n and presetn both low. Every other read-write register
is reset by presetn. The counters at 0x100 to 0x128 are reset by rst_n and
wrap at 2^32.

3.1 Calibration sets
--------------------

Registers 0x020 to 0x040 are staged. Writing them changes nothing in use.
Writing COMMIT with bit 0 set copies all of them at once into the committed
set, and a write with bit 0 clear commits nothing. The COMMIT write holds
apb_pready low until the sample domain has acknowledged the change, which
takes a few cycles of pclk and clk_smp.

The sample domain copies the whole committed set, thresholds included, into
its shadow at a frame start once the core has loaded the thresholds of every
earlier frame and no frame token waits. The core loads a frame's thresholds
when it takes that frame's token. A frame therefore uses one whole set, the
old or the new, for its mapping and its processing alike. A committed set
takes effect at the first frame start that meets these conditions at least
four clk_smp cycles after the COMMIT write ends (*Cabourg-ET block
specification*, section 3.1, gives them exactly). While the FIFO has room
and every frame lasts at least one image pass, every frame start meets
them. Behind an image held by FREEZE or a long image pass the set can be
taken at a later frame start, and the frames in between keep the set of the
frame before.

presetn alone changes neither set. A COMMIT in progress when presetn falls
goes on to its end and takes the staged set as written before the reset,
and after presetn is released writes of the staged registers and of COMMIT
wait until it has ended (section 3.3). A COMMIT needs clk_smp running.

3.2 Debug window
----------------

Setting FREEZE makes the binner hold back the next image that finishes from
the image processor. STATUS.FROZEN then rises. While an image is held, the
binner fills the other image; if that frame ends too, the binner stops
taking samples and the following frames overflow the FIFO and are dropped.
Clearing FREEZE releases the held image to the image processor. Every frame
start behind the held image still has its packet, within the limit of
section 2, once the held image has been released and the frames before it
have been processed. A frame that passed entirely while its frame token
waited is flagged DROPPED.

A read of DEBUG_DATA with SPACE = 0 returns the bin INDEX = y x 96 + x of
the held image, as count in bits 31:22 and sum in bits 21:0. An INDEX of
6,144 or more returns 0, and so does any read with no image held. The
binner checks the hold in the core cycle in which it issues the read, so a
read that meets the release of the image returns 0 and reads no bank. With
SPACE = 1 it returns edge point INDEX mod 512 of the edge list (INDEX bits
12:9 are ignored) as y in bits 31:16 and x in bits 15:0; the read waits
(apb_pready low) while the image processor writes the list or the fitter
reads it. DEBUG_DATA reads always wait for the core domain.

From release 2.2 a debug read that presetn cuts still completes in the core
domain, and its data are discarded. The next debug read of the same space
waits for it (section 3.3) and returns its own data. Up to release 2.1 such
a read could return the data of the cut one without error, so software
discarded a debug read started within 1 us of presetn. Release 2.2 no
longer needs that.

presetn resets DEBUG_ADDR, and the core domain takes the index of a debug
read only once it sees the request. A cut read can therefore use the reset
index or one written after presetn, and can take it while a write of
DEBUG_ADDR changes it. Such a read only reads, and its data are discarded.
Whether an index taken during its change can disturb a held bank is not
shown. Software that needs the held image intact after presetn therefore
reads DEBUG_DATA once with DEBUG_ADDR at its reset value before it writes
DEBUG_ADDR, since that read waits until a cut bin read has ended.

3.3 Wait states and errors
--------------------------

Reads of SAMPLES, FRAMES and DEBUG_DATA, and writes of COMMIT with bit 0
set, wait for the sample or core domain. While STATUS.CORE_READY is 0 they
end at once with apb_pslverr high, read data 0 and no effect. CORE_READY
reaches the APB side through a synchronizer, so the APB side sees it low at
most two pclk cycles after rst_n falls. Such an access that begins before
then ends with apb_pslverr high, read data 0 and no effect too, after at
most three wait states. A read whose answer is first seen in the pclk cycle
in which rst_n falls can instead end without error, a DEBUG_DATA read with
read data 0 or part of its data, and a SAMPLES or FRAMES read with 0. Every
other access, a write of COMMIT with bit 0 clear included, ends without
error and without wait state, except after presetn.

presetn is released through a two-stage synchronizer, so it holds the
transfer logic in reset through the second or third rising edge of pclk
after the pin rises. An access of any address whose setup cycle ends inside
presetn, or at an edge up to its release, is taken in its access phase
after release. It ends at the same edge as the same access set up in the
first cycle after release, so it takes at least one wait state more. A
write of the staged registers (0x020 to 0x040) or of COMMIT that begins
while a COMMIT cut by presetn is still in its handshake waits until it has
ended, up to 21 pclk cycles while clk_smp runs, and then proceeds as usual.
A write whose access cycle meets the falling edge of presetn may leave the
register it addresses with any value.

From release 2.2 a read of DEBUG_DATA, SAMPLES or FRAMES that presetn cuts
goes on in the far domain to its end. A later read of the same kind (for
DEBUG_DATA, of the same space) that begins before then waits for it, and
then proceeds as usual.

The waits of these reads are bounded as given in the following table, in
pclk cycles of apb_pready low. A read waits at most one handshake of its
kind, which also covers the end of a read of the same kind just before it.
A read that waits behind a cut request waits at most two. During a read
the core clock can switch at most twice, once for a switch in progress and
once for a MODE write made before it, because the bus is held by the read
and a request made during a switch waits until the switch has ended. Each
switch adds at most 5 cycles to the LOW figure.

.. table:: Wait of a read (pclk cycles)

   =====================  ==========  ==========  ==========  ==========  ===========
   Read                   FULL        LOW         FULL, cut   LOW, cut    Per switch
   =====================  ==========  ==========  ==========  ==========  ===========
   DEBUG_DATA, bins       14          29          27          57          5
   DEBUG_DATA, edge list  14          30          27          60          5
   FRAMES                 12          21          23          41          5
   SAMPLES                18          18          36          36          0
   =====================  ==========  ==========  ==========  ==========  ===========

The bounds hold under the following conditions:

* CORE_READY stays high. Otherwise the read ends with apb_pslverr within
  three wait states of its fall being seen, as above.
* clk_smp runs, for SAMPLES. A SAMPLES read or a COMMIT that waits on a
  stopped clk_smp waits without limit, and only rst_n ends it, once
  CORE_READY is seen low. From release 2.2 presetn also no longer clears
  a cut SAMPLES request, so a bus watchdog's presetn ends the transfer but
  leaves the request waiting for clk_smp.
* For the edge list, the time in which the list is busy is left out. It
  follows the frames, not the reset, and any edge-list read waits for it.

A counter snapshot that presetn cuts loads 0x104 to 0x10C or 0x114 to
0x128 whole when it ends, within one handshake after the reset's release
while its domain's clock runs. Software that reads these registers after
presetn therefore first reads SAMPLES or FRAMES, which takes a new
snapshot.

4 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on
one address or resource.

.. table:: Collisions

   ====================================================  ====================================================================
   Requests                                               Outcome
   ====================================================  ====================================================================
   two samples on one bin, back to back                   both are added; the second read is issued after the first write
   two samples on one word or bank                         the same: one read-modify-write ends before the next read starts
   image pass and binner                                   never share an image; the binner waits for a free image
   debug read of bins and image pass                       only a held image is read, which the image processor does not own
   debug read of the edge list and image pass or fit       the debug read waits until the list is idle
   APB COMMIT and a frame start                            the frame uses the whole old or the whole new set; behind a waiting frame token or a threshold load not yet seen, the old set is kept to a later frame start (section 3.1)
   frame start and a full FIFO                             the frame token waits, or is counted behind a waiting one, and every frame keeps its packet; frames that lose samples meanwhile are flagged DROPPED
   APB write of staged registers and a frame start         no effect on the frame: staged values are not in use
   edge list: image pass and fitter                        a pass that starts while the fitter holds the list writes no point and flags FITTER_BUSY
   packet and gz_ready low                                 the beat waits; two packets wait behind it, a third is lost and counted
   clock switch and a frame in progress                    the frame's remaining samples are discarded and it is flagged SWITCH
   clock switch requested during a switch                  held until the switch ends, then the latest request is applied; SWITCHING stays 1 until the switch has settled on the latest MODE
   MODE written and written back before SWITCHING falls   the core clock ends on the source of the last value; SWITCHING stays 1 until then, and one SWITCH_DONE follows
   rst_n and a frame in progress                           the frame is lost without packet; the first frame after reset is flagged FIRST
   rst_n and a waiting packet                              the packet is lost; gz_valid falls with the reset
   rst_n and an APB access to the core domain              ends with apb_pslverr
   presetn and traffic                                     samples, frames and packets go on; MODE, the calibration sets and the clock are unchanged
   presetn and a COMMIT in progress                        the COMMIT goes on and takes the staged set; writes of the staged set and COMMIT wait until it has ended
   rst_n and a COMMIT in progress                          cancelled with apb_pslverr unless its acknowledge was seen first; a COMMIT that presetn cut is cancelled too
   presetn and an APB write in its access cycle            the register written may take any value
   presetn and a debug read in its handshake               the read completes in the core domain and its data are discarded; the next debug read of the same space waits for it (release 2.2)
   FREEZE cleared and a debug read of bins                 the read is issued only if an image is held in that core cycle, and otherwise returns 0 without reading a bank
   presetn and a counter snapshot in its handshake         the snapshot lands whole; the next read of SAMPLES or FRAMES waits for it (release 2.2)
   ====================================================  ====================================================================
