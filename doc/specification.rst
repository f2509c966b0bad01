.. ===========================================================================
.. specification.rst   Cabourg-ET block specification
.. ===========================================================================

==============================
Cabourg-ET block specification
==============================

1 Design
========

Cabourg-ET is the eye-tracking block of the AR projector companion chip. It
bins the photodiode samples of the scanned beam into a 96 x 64 image, finds
up to eight glints and the pupil edge in each image, fits an ellipse to the
edge, and sends one four-beat packet per frame to the display pipeline. It
is one flat level, ``cabourg_et``, in IHP SG13G2, with 14 SRAM macros and a
core clock of 128 MHz. Ports, registers and the packet are specified in the
interface document (*Cabourg-ET interface*).

The units are listed in the following table.

.. table:: Units

   =============  ==============  ===========================================================
   Unit           Clock           Function
   =============  ==============  ===========================================================
   clock_ctrl     clk_hi, clk_lo  core clock mux, test muxes, reset synchronizers
   smp_frontend   clk_smp         capture, ambient subtraction, bin mapping, IR gate
   smp_fifo       clk_smp, core   dual-clock FIFO of 30-bit entries
   binner         core            read-modify-write into two images of six banks each
   image_proc     core            normalization, glints, pupil edge, clearing
   fitter         core            FIT_LANES moment lanes, solver, outlier rejection, ellipse
   gaze_tx        core            packet queue and valid/ready port
   apb_regs       pclk            registers, calibration shadows, status snapshots, debug window
   =============  ==============  ===========================================================

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed in the following table. Setup uncertainty is 3% of
the period and hold uncertainty 0.05 ns for every clock.

.. table:: Clocks

   ========  ==========================  =============  ==================
   Clock     Source                      Period (ns)    Setup uncert. (ns)
   ========  ==========================  =============  ==================
   clk_hi    reference oscillator        7.8125         0.2344
   clk_lo    always-on oscillator        31.25          0.9375
   core      clock mux of the two        7.8125, 31.25  0.2344, 0.9375
   clk_smp   forwarded with the samples  25.0           0.75
   pclk      APB                         20.0           0.6
   scan_clk  test pin                    40.0           1.2
   ========  ==========================  =============  ==================

2.2 Modes
---------

The three modes are timed on one netlist and one layout, as the following
table shows.

.. table:: Modes

   =====  =========================================  ===========================
   Mode   Case analysis                              Core clock
   =====  =========================================  ===========================
   full   test_mode 0, scan_en 0, clk_lo gate off    clk_hi, 7.8125 ns
   low    test_mode 0, scan_en 0, clk_hi gate off    clk_lo, 31.25 ns
   shift  test_mode 1, scan_en 1                     scan_clk on every flip-flop
   =====  =========================================  ===========================

2.3 Core clock switch
---------------------

The core clock is the OR of two latch-based clock gates, one on clk_hi and
one on clk_lo. Each gate's enable is driven by a two-stage synchronizer on
its own clock. A copy of each enable is taken on the falling edge of its own
clock, after the gate's latch has closed, and that copy is synchronized into
the other domain. An enable may rise only after the other side's copy has
been seen low.

The request comes from MODE.LOW in the APB domain. MODE.LOW passes a
two-stage synchronizer into pclk and then a register (switch_mode_high),
which is the switch's request. That register is synchronized into clk_lo,
which always runs, and taken into a single applied-request register only
while no switch is in progress. A switch is in progress from the cycle
the applied request changes until the new side's enable is high and the old
side's copy has been seen low, both as seen in clk_lo. A request that
changes during a switch waits, and the latest value is applied after it.
Both gates therefore never run together, even when software reverses a
request or rst_n requests CLK_LO in the middle of a switch.

STATUS follows the switch through a request and answer of its own. Every
change of the switch's request register passes two more pclk stages and
then raises a request to the clk_lo side, once the previous request has
been answered and its answer has fallen. rst_n resets MODE at a moment
unrelated to pclk and can end a written value within one pclk cycle. The
switch sees MODE only through the pclk synchronizer, so a value that the
synchronizer misses never reaches the switch, and every value that it takes
raises a request. Changes made while a
request is out raise one more request after it. The clk_lo side raises its
answer only while it sees the request, no switch is in progress and the
applied request equals the synchronized MODE.LOW, so the core clock then
runs on the source that MODE requests. The answer stays high until the
request falls. The request rises at least three pclk cycles (60 ns) after the
change of the switch's request register that it covers, and both crossings
are bounded at 20 ns, so the change has passed the clk_lo request
synchronizer whenever the request is seen there.

A switch takes at most four cycles of the old clock and three of the new
one, counted from the change of the applied request to the first pulse of
the new clock. The core clock runs on the old clock for the first part of
that time and then stops. The stop is counted from the rising edge of the
last old pulse to the rising edge of the first new one (steps 4 and 7
below). The following table gives both bounds for each direction.

.. table:: Switch timing

   ============  ==========================  =============================  ==========================
   Direction     Whole switch (ns)           Core clock stopped (ns)        Samples during the switch
   ============  ==========================  =============================  ==========================
   FULL to LOW   4 x 7.8125 + 3 x 31.25      0.5 x 7.8125 + 3 x 31.25       5 at 40 MS/s
                 = 125.0                     = 97.7
   LOW to FULL   4 x 31.25 + 3 x 7.8125      0.5 x 31.25 + 3 x 7.8125       2 at 10 MS/s,
                 = 148.4                     = 39.1                         6 at 40 MS/s
   ============  ==========================  =============================  ==========================

No high or low phase of the core clock is shorter than the high phase of
either source, so no pulse is shorter than half a CLK_HI period (3.906 ns).
The last pulse of the old clock is a whole pulse, because its gate's latch
holds the enable through the high phase, and the first pulse of the new
clock starts at a rising edge of that clock.

A switch runs in the following steps.

.. table:: Switch sequence

   ====  ============  ==========================================================================
   Step  Clock         Action
   ====  ============  ==========================================================================
   1     pclk          MODE is written, and STATUS.SWITCHING reads 1 from the end of the write;
                       MODE.LOW reaches the switch's request register three cycles later, and
                       the handshake raises its request three cycles after that
   2     clk_lo        the switch's request passes a two-stage synchronizer
   3     clk_lo        with no switch in progress, the applied-request register takes the new
                       value; the toggle to clk_smp changes
   4     old           the old side's synchronizer lowers its enable; the gate passes its last
                       pulse at that edge
   5     old           at the next falling edge the old enable's copy is taken, now low
   6     new           the copy passes two stages into the new domain and the new enable rises
   7     new           the new gate's latch opens in the low phase; the next rising edge is the
                       first core pulse
   8     clk_lo        with the new enable high and the old copy seen low, the switch ends; with
                       the request seen and no further change waiting, the answer rises in the
                       next cycle
   9     pclk          the answer passes a two-stage synchronizer and the request falls; if MODE
                       has not changed since the request, SWITCHING falls and CLOCK_LOW takes
                       MODE.LOW at the same edge, and SWITCH_DONE is set one cycle later
   ====  ============  ==========================================================================

Steps 4 and 5 take at most four cycles of the old clock and steps 6 and 7
at most three of the new one, which gives the bounds above.

Each change of the applied request is sent to the sample domain as a
toggle. The front end then discards the rest of the frame in progress, as
section 3.1 says. The chip keeps CLK_HI running from the MODE write until
STATUS.SWITCHING is low, in both directions.

2.4 Resets
----------

The two reset inputs are listed in the following table.

.. table:: Resets

   ===================  ================================================================================
   Reset                Effect
   ===================  ================================================================================
   power-up             rst_n and presetn both low: every domain, including the clock switch, which starts on CLK_LO, the calibration sets, the COMMIT handshake and, from release 2.2, the request handshakes of the debug and counter reads
   rst_n alone          front end, FIFO, core domain, counters and MODE; MODE returns to LOW, which reaches the switch through the pclk synchronizer and is applied through the normal switch
   presetn alone        APB transfer logic, interrupt state and DEBUG registers; the calibration sets, a COMMIT in progress, from release 2.2 a debug or counter read in its handshake, MODE, the clock and the traffic go on
   ===================  ================================================================================

The effect on each domain is given in the following table.

.. table:: Reset by domain

   ======================  ==========================  ==============================================  =============================================
   Domain or state         Power-up                    rst_n alone                                     presetn alone
   ======================  ==========================  ==============================================  =============================================
   clock switch            reset, core on CLK_LO,      kept; the LOW request runs the normal switch    kept
                           handshake idle, CLOCK_LOW
                           1, SWITCHING 0
   MODE                    1 (LOW)                     1 (LOW)                                         kept
   front end (clk_smp)     reset                       reset; discards samples until CORE_READY and    kept; samples go on
                                                       the next frame start
   sample FIFO             reset                       reset, both sides                               kept
   core domain             reset, images cleared       reset, images cleared (512 cycles); waiting     kept; frames and packets go on
                                                       packets lost, gz_valid low
   counters 0x100-0x128    0                           0                                               kept
   staged and committed    reset values                kept; the sample domain copies the committed    kept
   calibration                                         set at its first frame start
   COMMIT handshake        reset                       kept; the sample side's acknowledge falls       kept; a COMMIT in progress goes on to its end
                                                       with rst_n and answers again after it
   debug and counter       reset                       kept; a request in flight is cancelled once     kept (release 2.2); a request in progress goes
   requests                                            CORE_READY is seen low                          on to its end, and its data are not returned
   IRQ, DEBUG registers    reset values                kept                                            reset values
   APB transfers           APB in reset                apb_pslverr on core-domain accesses until       APB in reset; after release writes of the
                                                       CORE_READY; a COMMIT in its handshake is        staged set and COMMIT wait until the COMMIT
                                                       cancelled                                       handshake is idle, and a debug or counter
                                                                                                       read waits for a request of its own kind
                                                                                                       that the reset cut (section 2.4.1)
   ======================  ==========================  ==============================================  =============================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in each domain. In the core domain each unit (FIFO read side,
binner, image processor, fitter, gaze port, APB bridges) has a synchronizer
of its own, placed among its registers, so that no recovery path crosses the
die; the units may leave reset one cycle apart, which no unit can observe
because none acts before CORE_READY. After rst_n is released, the binner writes zero
to every word of both images (512 cycles, six banks in parallel), then sets
CORE_READY. Until CORE_READY is seen in the sample domain the front end
discards every sample, and it then waits for a frame start. The first frame
binned after rst_n is flagged FIRST.

The staged and committed calibration sets and the COMMIT handshake (commit
state, hold request, and the synchronizers of the hold acknowledge and of
CORE_READY) have a reset of their own in the pclk domain. It is asserted
only while rst_n and presetn are both low and released through a
two-stage synchronizer. The sample domain's settled copy loads the
committed set at every clk_smp edge outside a hold, so nothing may change
that set at a moment unrelated to clk_smp, and neither reset alone does.
Because presetn alone resets neither side of the hold handshake, the
acknowledge that the APB side sees always answers the request that is
current. The handshake starts from the registered COMMIT access, so it
never starts while the APB logic is in reset, and no register that rst_n
or presetn alone resets can change the load of the committed set between
two pclk edges.

A COMMIT whose handshake has started when presetn falls goes on to its
end. The committed set takes the staged set as written before the reset,
and the APB transfer itself ends with the reset. A COMMIT cut in the pclk
cycle in which its access is registered may or may not start. After
presetn is released, writes of the staged set and of COMMIT wait with
apb_pready low until the handshake is idle, so that no write reaches the
staged set while it may still be copied. The wait lasts at most 21 pclk
cycles while clk_smp runs (three handshake steps of up to three clk_smp and
three pclk cycles each). Every other access goes on as usual. A COMMIT
written in the first pclk cycle after release therefore raises a hold of
its own once the earlier one has ended, and ends without error after the
sample domain has acknowledged and released it. MODE is unchanged, so the
clock does not switch, and a later frame start takes the committed set by
the rule of the interface (section 3.1).

A COMMIT needs clk_smp running. rst_n cancels a COMMIT whose acknowledge
has not yet been seen, one that presetn cut included, once CORE_READY is
seen low, and nothing else ends a handshake that waits on a stopped
clk_smp. A COMMIT whose acknowledge is seen first completes, while the
settled copy is still held in reset. CORE_READY reaches the APB side only
through its synchronizer, so accesses to the core domain end with
apb_pslverr within two pclk cycles of rst_n falling rather than at once.

The switch handshake on the pclk side (request, second request, the
synchronizers of MODE.LOW and of the answer, the switch's request register
and its two delay stages, and CLOCK_LOW) and the synchronizer of FROZEN are
reset only at power-up, like the clock switch and
its answer. Neither reset alone cuts a handshake. presetn alone leaves both
sides running, and STATUS shows the switch as before in the first cycle
after release. rst_n alone sets MODE to LOW, which raises a request of its
own after the one in progress has ended, so SWITCHING stays 1 until the
switch has settled on LOW. The two flags that hold SWITCHING in the two
cycles after a MODE write are reset by presetn, while the APB is in reset.

rst_n and presetn must each be held low for at least 100 ns, and one must
not rise within 100 ns of the other falling unless both are then held low
for 100 ns together, so that the power-up reset is never a runt. A write whose
access cycle meets the falling edge of presetn may leave the register it
addresses (MODE or a staged register) with any value, because its enable
falls at a moment unrelated to pclk. Software writes the staged set again
after presetn before it commits.

2.4.1 Debug and counter requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads of DEBUG_DATA, SAMPLES and FRAMES reach the core or sample domain
through a request handshake of their own. Four instances in apb_regs hold
one each: the debug bridges of the bins (u_bin_bridge) and of the edge list
(u_edge_bridge), and the snapshots of the sample counters (u_smp_snapshot)
and of the core counters (u_core_snapshot). On the APB side each has a
request, a pending flag for a read that waits for the previous handshake,
a done pulse, and a two-stage synchronizer of the far side's acknowledge.
The far side answers a request once and lowers its acknowledge only after
it has seen the request fall. A new request is raised only when the request
and the synchronized acknowledge are both low, so one request is in flight
at a time.

Up to release 2.1 presetn reset the request and the acknowledge
synchronizer, which gave two faults (*Cabourg-ET design review*, cases B1
and B6). A debug read cut while the core clock stopped left its request
with the core side, and the next debug read took the late acknowledge of
the cut one and returned the wrong bin without error. presetn falling at
the pclk edge where a snapshot arrives dropped the snapshot register's load
enable (request AND acknowledge seen) between edges, so the register could
load part of the new value.

From release 2.2 the request and the acknowledge synchronizer of the four
instances are reset only at power-up, like the COMMIT handshake. presetn
alone then never separates a request from its acknowledge and never changes
the load enable of the read data or snapshot register between two pclk
edges. A request in progress when presetn falls goes on to its end. The far
side answers it, and the register loads the answer whole (the bridge's read
data, or the snapshot behind 0x104 to 0x10C or 0x114 to 0x128). The pending
flag, the done pulse and the bridges' read data stay on presetn, because
the access that they serve ends with the reset. The read data are not
visible except through done, and the snapshot register keeps its reset by
rst_n.

Each instance gets a live flag, reset by presetn, which is set at the pclk
edge where a request is raised and then stays set until the next presetn.
Only a live request gives done to the transfer logic. A request that
presetn cut is never live, because the flag is held clear while presetn is
low, and after release it is set only together with a new request, which
cannot rise before the cut one has ended. The answer of a cut request
therefore loads its register but is never returned for a later access. The
snapshot's load must not depend on the live flag, since presetn clears the
flag between edges.

The clocks and gate enables of the four instances are given in the
following table. The request, the acknowledge synchronizer and the live
flag run on the free pclk, so that no gate that presetn closes can stop a
cut request from falling. The snapshot gate's enable keeps only the rst_n
term beside request AND acknowledge seen, so that presetn cannot cut its
clock pulse while the register's D input carries the new value.

.. table:: Clocks and gate enables of the request handshakes

   ==================================  ==========================  ===============================================
   Registers                           Clock                       Gate enable
   ==================================  ==========================  ===============================================
   request, u_ack_sync, live           free pclk                   .
   pending, done                       free pclk                   .
   snapshot (u_snapshot_gate)          gated pclk                  request AND ack_seen, OR NOT copy_rst_n (rst_n)
   bridge read data (u_rdata_gate)     gated pclk                  request AND ack_seen, OR NOT apb_rst_n (presetn)
   ==================================  ==========================  ===============================================

The read data gate keeps its presetn term, because the read data are held
in reset while it is open for that term, and it clocks nothing else.

No request rises at a pclk edge before which apb_rst_n was already low. The
transfer logic decodes the start of a read from apb_psel in the setup
cycle, and presetn does not hold apb_psel, so the start is gated by
apb_rst_n (taken below). A request can still rise at the edge where presetn
falls, which the hazards below cover. A read whose setup cycle falls inside
presetn is taken in its access phase after release (*Cabourg-ET interface*,
section 3.3) and raises one request.

A read that begins while a request of its own instance that presetn cut is
still outstanding sets the pending flag and waits until that request has
ended, then raises its own. The wait adds at most one whole handshake,
whose steps are given in the following table for a far-side clock period T
and the pclk period P. A crossing is counted as three periods of the
receiving clock, two stages and one missed capture.

.. table:: Handshake of one request, worst case

   ========================================  ==========  ===========  ==========
   Step                                      Bin read    Edge read    Snapshot
   ========================================  ==========  ===========  ==========
   request seen by the far side              3 T         3 T          3 T
   read issued and answered                  6 T         7 T          1 T
   acknowledge seen on pclk                  3 P         3 P          3 P
   request falls                             1 P         1 P          1 P
   request seen low by the far side          3 T         3 T          3 T
   acknowledge falls                         1 T         1 T          1 T
   acknowledge seen low on pclk              3 P         3 P          3 P
   next request raised                       1 P         1 P          1 P
   total                                     13 T + 8 P  14 T + 8 P   8 T + 8 P
   ========================================  ==========  ===========  ==========

A bin read takes one cycle to issue, three debug stages of the binner, its
done register and the bridge's acknowledge. An edge-list read takes one
cycle more for the list's pending register while the list is idle, and it
also waits while the list is busy, as any edge-list read does. With T =
7.8125 ns in FULL, 31.25 ns in LOW and 25 ns for clk_smp, and 97.7 ns
added for one clock switch (section 2.3), the totals give the limits of the
interface (*Cabourg-ET interface*, section 3.3). A read that has to wait
ends with apb_pslverr within three wait states if CORE_READY falls, as
before.

The change is made in the RTL on the APB side of each instance, and
release 2.2 is synthesized and laid out from that RTL. The next-state logic
is given below, with cancel for CORE_READY seen low and seen for the
synchronized acknowledge::

   taken     = start AND apb_rst_n
   asked     = pending OR taken
   request'  = NOT cancel AND NOT seen AND (request OR asked)
   pending'  = NOT cancel AND asked AND (request OR seen)
   live'     = live OR (asked AND NOT (request OR seen))
   done'     = request AND seen AND NOT cancel AND live

The pending flag now also records a start that meets a request in flight,
which only a cut request can be. The flip-flops of the change, per instance
and for the four instances, are given in the following table.

.. table:: Flip-flops of the request change in apb_regs

   ==========================================  ================================================  ============
   Item                                        Each of the four instances                        In all
   ==========================================  ================================================  ============
   on the power-up reset                       request, u_ack_sync.stage1, u_ack_sync.stage2     12
   kept on presetn                             pending, done; rdata[31:0] in the two bridges     .
   new                                         live, on the free pclk, reset by presetn          4
   ==========================================  ================================================  ============

The far sides (u_request_sync, the answering registers and the captured
counters) keep their resets and logic. The 12 flip-flops on the power-up
reset share its tree with the COMMIT handshake beside them.
The live flags are one-bit handshake registers without a gate (section
6.3.4), and they are scanned like every other flip-flop of the APB
registers.

The hazards of the change were worked through by reasoning, with the
outcomes given in the following table.

.. table:: Hazards of the request change

   ============================================  =======================================================================
   Case                                          Outcome
   ============================================  =======================================================================
   presetn falls at the edge where a request     the pending flag or start that raises it falls between edges, so the
   is raised                                     request may rise or not, and may resolve late. It feeds only itself,
                                                 the far side's synchronizer and flags held in reset, so exactly one
                                                 flip-flop sees the reset's edge, as at the COMMIT start (design review,
                                                 case B3). A request that rises is a cut one, and live stays clear
   presetn falls as an acknowledge arrives       the register loads whole or not at all, and done is held clear
   presetn is released as a cut request's        the register loads whole, and its reset release is timed as recovery
   answer arrives
   CORE_READY falls while a read waits behind    the cancel clears request and pending at a pclk edge, as before, and
   a cut request                                 the read ends with apb_pslverr within three wait states. live is
                                                 kept, which is safe, because no request is left in flight
   rst_n while a cut request is in flight        the far side is reset, and the cancel clears the request within four
                                                 pclk cycles (80 ns) while rst_n is still low (at least 100 ns), so
                                                 the far side never sees a stale request after its reset
   a second presetn while a read waits           the waiting read ends with the reset and its pending flag is cleared.
                                                 The cut request goes on
   index of a cut debug read                     presetn resets DEBUG_ADDR, and the far side takes it when it sees the
                                                 request, so a cut read may use the reset value or a value written after
                                                 presetn, with any mix of bits, and may capture it while it changes. The
                                                 read only reads, and its data are discarded. Open: a metastable capture
                                                 is not shown harmless (below)
   FREEZE cleared by presetn while a cut bin     the binner issues a debug read only if an image is held in the core
   read is in flight                             cycle of the issue, and otherwise answers 0 in the next cycle and
                                                 enables no bank (below). A released image passes the done state before
                                                 it is offered, so a read issued in its last held cycle reaches the bank
                                                 before the image processor owns it
   test_mode                                     the reset synchronizers are bypassed, so the moved pins follow rst_n
                                                 OR presetn at the pins, like the COMMIT handshake's, and stay
                                                 controllable. The live flags are scan flip-flops on the chains
   ============================================  =======================================================================

The binner's debug port tests the hold in the same core cycle in which it
issues. The read goes to image A if image A is held in that cycle, to image
B if only image B is held, and to neither otherwise. With no image held
the port gives its done pulse with data 0 in the next cycle, and neither
image's bank port sees the read. An image whose hold ends moves to the done
state and is offered to the image processor one cycle later at the
earliest, so the bank read of a read issued in the last held cycle takes
the bank pins in the cycle after the issue, while the binner's port still
holds them. Its word is captured one cycle before the first read that the
image processor can issue reaches the same capture register. A debug read
therefore never meets the image pass or its clearing on a bank, whenever
FREEZE falls.

Two hazards that predate release 2.2 are left open. First, the index of a
cut debug read can be captured while DEBUG_ADDR changes, because presetn
resets DEBUG_ADDR and writes of DEBUG_ADDR do not wait. The captured index
passes the bridge's index register and the binner's port registers before
it reaches a bank's address and enable pins, so a metastable capture has a
core cycle to resolve, but that it never reaches the pins of a held image's
bank unresolved is not shown. A debug read writes no bank.

Second, rst_n resets the far side's answer between edges, and CORE_READY
seen low can reach the transfer logic one pclk cycle after done. A debug
read whose acknowledge is first seen in the pclk cycle in which rst_n falls
can therefore end without error with read data 0, or with part of its data
if rst_n falls in a setup window. A counter read there ends with 0, since
the snapshot register is held in reset. The fix keeps the far side's answer
register free of the rst_n reset, so that it holds the word read until the
acknowledge is seen low. That frees 64 reset pins in the two bridges and
needs a change of the RTL, which release 2.2 does not make.

3 Data path
===========

3.1 Front end
-------------

Every arithmetic step below is on integers. A right shift of a signed value
is arithmetic (floor).

Each sample taken with smp_valid high is counted in SAMPLES. A sample with
smp_ir_phase high is an ambient sample: its four channels become the ambient
levels amb[0..3], it is counted in AMBIENT, and it is not binned. The
ambient levels reset to 0 with rst_n.

For an IR-on sample the intensity is

   I = (max(ch0 - amb0, 0) + max(ch1 - amb1, 0) + max(ch2 - amb2, 0) + max(ch3 - amb3, 0)) >> 2

and each axis is mapped as

   bx = ((x - X_OFFSET) * X_SCALE) >>> X_SHIFT
   by = ((y - Y_OFFSET) * Y_SCALE) >>> Y_SHIFT

with x - X_OFFSET a signed 13-bit value, the scale unsigned and the product
signed 29 bits. A sample with 0 <= bx <= 95 and 0 <= by <= 63 is accepted
and written to the FIFO with bin = by x 96 + bx. Any other IR-on sample is
counted in OUTSIDE.

smp_frame_start marks the first sample of a frame. Every frame start taken
while the core domain is ready makes one frame token, unless 65,536 tokens
already wait (section 3.2.1). The token carries whether a frame ended there
and whether that frame lost samples to a clock switch or to a full FIFO. If
the frame start's own sample is accepted, the token and that sample are
written as one FIFO entry (kind 2, section 3.2). Otherwise the token is
written alone (kind 1). A frame start therefore never needs two FIFO writes
in one clk_smp cycle.

A frame start copies the committed calibration set into the front end's
shadow, and its own sample is mapped with the new shadow, only when the
following conditions hold:

* the binner has loaded the thresholds of every frame token written before
  it (section 3.3);
* no frame token waits in the front end;
* no other frame start was taken at the four clk_smp edges before it.

Otherwise the shadow keeps its set, so the frame uses the set of the frame
before, and the committed set is taken at the first later frame start that
meets the conditions. The binner's loads reach the front end through a
two-stage synchronizer. A load made at least four clk_smp cycles before the
edge that takes the frame start is always seen, and one made in the last
two cycles before that edge is not. While the FIFO has room and every frame
lasts at least one image pass (section 3.7), the binner loads the
thresholds of a frame within about 40 core cycles of its frame start, so
every frame start meets the conditions.

An IR-on sample that maps into the image is discarded and counted in
DISCARDED, instead of being written, when the core domain is not ready,
before the first frame start after rst_n, after a clock switch toggle until
the next frame start, when the FIFO is full, or while a frame token waits.
The last three mark the frame in progress as lost to a switch or to
overflow. A frame token that finds the FIFO full waits in the front end
with its own flags, and it is written ahead of any later entry as soon as
the FIFO has room (section 3.2.1). An IR-on sample that maps outside the
image is counted in OUTSIDE whatever else applies. Before the first frame
start after rst_n that mapping uses the reset values of the calibration
registers.

The IR gate follows the x angle of every sample taken. The direction is the
sign of the change of x from the previous sample, and a change of 0 keeps
the old direction. A sample that reverses the direction raises smp_ir_gate
(*Cabourg-ET interface*, section 1). The direction is forgotten at each
frame start, as at rst_n. The change of x into the start sample neither
reverses nor sets a direction, and the first change after it sets one
without a reversal.

At the end of these steps, every sample taken is exactly one of: ambient,
outside, discarded, or accepted. The bench checks SAMPLES = AMBIENT +
OUTSIDE + DISCARDED + HITS once traffic has stopped.

3.2 Sample FIFO
---------------

The FIFO entry is 30 bits, as the following table shows.

.. table:: FIFO entry

   ======  =========  ===============================================================================
   Bits    Field      Meaning
   ======  =========  ===============================================================================
   29:28   kind       0 sample, 1 frame token, 2 frame token and its frame start's sample
   27:25   token      kinds 1 and 2: bit 25 a frame ended, 26 it lost samples to a switch, 27 to
                      overflow; 0 in kind 0
   24:12   bin        kinds 0 and 2
   11:0    intensity  kinds 0 and 2
   ======  =========  ===============================================================================

Kind 3 is not used. A kind 1 entry carries whatever sample fields the front
end had in that cycle, and the binner ignores them.

The FIFO has 16 entries with Gray-coded pointers synchronized in two stages.
Its depth is derived from fill and drain rates in section 3.2.1.

3.2.1 FIFO depth
~~~~~~~~~~~~~~~~

The depth follows from the fill and drain rates of each mode, with the fill
level taken as the entries written less the entries read plus the level at
the start of an interval, as Drexler does for a FIFO between unrelated
clocks (*Design and Implementation of a Parallel Network Interface to
Control Artificial Neural Networks*, section 3.1.7). The rates are given in
the following table.

.. table:: FIFO rates

   =====  ======================  =================================  ================
   Mode   Fill (one entry per)    Drain (one entry per)              Drain margin
   =====  ======================  =================================  ================
   FULL   25 ns (40 MS/s)         3 x 7.8125 = 23.44 ns              6.25%
   LOW    100 ns (10 MS/s)        3 x 31.25 = 93.75 ns               6.25%
   =====  ======================  =================================  ================

The drain is faster than the fill in both modes, so the level does not grow
over a frame. It is bounded by the latencies of the crossing and by the
stop of the core clock at a switch. The writer counts an entry as used from
its write until the read pointer, through two clk_smp stages, shows it read.
The terms of the bound at a switch from FULL to LOW are given in the
following table.

.. table:: FIFO level bound

   ==========================================================  =========  =====================================
   Term                                                        Entries    Derivation
   ==========================================================  =========  =====================================
   written, write pointer not yet seen by the core domain      1          3 x 7.8125 = 23.4 ns < 25 ns
   seen, waiting for the binner's next issue slot              1          up to 3 core cycles, 23.4 ns
   frame token                                                 1          one extra entry at each frame start
   read, read pointer not yet seen by the clk_smp domain       4          3 x 25 = 75 ns / 23.44 ns = 3.2
   written while the core clock stops at a switch              5          125 ns / 25 ns
   total                                                       12
   ==========================================================  =========  =====================================

A frame token is either an entry of its own or the first half of a kind 2
entry, which then holds the output register for one more binner slot, so it
adds one entry either way.

The bound of the stop uses the whole switch time (125 ns), which is safe,
because the core still drains on the old clock during the first part of a
switch. The front end stops writing the frame in progress as soon as the
switch toggle reaches clk_smp, at most three clk_smp cycles after the
applied request changes. Without that rule the FIFO would fill within
16 / (40 - 10.67) = 0.55 us of a switch from FULL to LOW, since the source
keeps 40 MS/s to the end of the frame while the core drains 10.67 M entries
per second.

From LOW to FULL the stop is shorter (39.1 ns), but the source may raise its
rate at a frame start that falls inside the switch. Up to six samples at
40 MS/s and the frame token then join the LOW steady level of two entries,
so at most nine entries are held when the core starts on clk_hi. The reads
that the writer has not yet seen add at most four, which gives 13, the
worst case. The
backlog then drains at 42.67 - 40 = 2.67 M entries per second. The terms of
both cases are added as if they met at once, which is safe.

The Gray-coded pointers need a power of two, so the FIFO has 16 entries in
its array, three more than the worst case. Its show-ahead output register
holds one more entry once the array has passed it on, so a full FIFO holds
17. FIFO_HIGH_WATER counts both as the read side sees them, with the write
pointer taken through its synchronizer. After an overflow it reads 17 if the
binner was stopped. If the binner was draining it reads more than 13, but
can stay below 17, because the writer finds the FIFO full on a read pointer
that trails the reads. In FULL steady state the writer sees at most seven
entries used, so the binner may stall for 9 x 25 ns = 225 ns (28 core
cycles) without loss. In a run in which no frame is dropped for overflow,
FIFO_HIGH_WATER must not exceed 13.

A frame token that finds the FIFO full (the rate of one mode sent in the
other, or an image held by FREEZE) waits in the front end with its own
flags. It is written ahead of any later entry once the FIFO has room, and
no sample is written while it waits. Frame starts that come while a token
waits are counted in a saturating 16-bit count. Each of their tokens ends a
frame that passed entirely while its own token waited, so it is written
with bits 25 and 27 set, and that frame is flagged DROPPED. SWITCH is not
set on such a frame, even if a clock switch came during it. The counted
tokens follow the waiting token, one write a cycle, as the FIFO has room.

A frame start that finds 65,535 tokens counted, with none written in the
same cycle, makes no token. It gets no packet, FRAMES does not count it,
and its samples, all discarded, belong to the frame before. The count is
reached only by 65,536 frame starts in a row without room in the FIFO,
which take 5.1 s at one frame per image pass in FULL (78 us) or 273 s at
240 frames per second.

Every waiting or counted token still finishes its frame, which then needs
its image pass. After a long hold the backlog therefore leaves at one frame
per image pass (about 78 us in FULL), and frames that start meanwhile are
dropped too. At 40 MS/s with every IR-on sample inside the image and no
clock switch, no sample is discarded and no frame is flagged DROPPED while
the FIFO has room, whatever the frame start's own sample is.

3.3 Binner
----------

Bin (x, y) is bin number n = 96 y + x, held in word n >> 1 of its image, in
bank (n >> 1) / 512 at address (n >> 1) mod 512, bits 31:0 for even n and
63:32 for odd n. A bin holds its count in bits 31:22 and its sum in bits
21:0.

The binner takes one FIFO entry every three core cycles. For a sample, it
reads the bin's word (E0), captures it (E1), and writes back at E2 through
the bit mask of the bin's half. If the count is below 1023 it becomes
count + 1 and the sum becomes sum + I; at 1023 both hold and SATURATED is
counted and flagged. Every sample is counted in HITS and in the frame's
hit_total.

A frame token with bit 0 set finishes the active image: its record (frame
number, flags, hit_total and the thresholds in use) goes with it to the
image processor, and the binner switches to the other image, waiting until
that image has been released. A token with bit 1 or 2 set flags the finished
frame DROPPED, and bit 1 also SWITCH. Every token starts a new frame, loads
the thresholds of the front end's shadow two core cycles after it is taken,
and counts FRAMES. A kind 2 entry is taken as its token in one issue slot and
as its sample in the next slot that the image allows, and only then leaves
the FIFO.

A frame's thresholds are those of the set it was mapped with. They are
loaded when its token is taken, and the shadow stays still until then,
because it takes a new set only once the binner has loaded the thresholds
of every token written before (section 3.1). The core therefore reads them
while they are still, qualified by the token that left the FIFO after them.

The binner counts its threshold loads in a 5-bit Gray count, which the front
end synchronizes in two stages and compares with its own 5-bit count of
tokens written. The two counts differ by at most 22: 17 tokens in the FIFO
and its output register, one taken and not yet loaded, and four loads inside
the synchronizer (three clk_smp cycles, 75 ns, at one load per 23.4 ns).
That is less than the 32 values of the counts, so equal counts always mean
that every token written has its thresholds loaded.

3.3.1 Binner pipeline
~~~~~~~~~~~~~~~~~~~~~

The steps of one sample are given in the following table, where E0 is the
clock edge at which the bank takes the read.

.. table:: Binner pipeline

   ====  ==========================================================================
   Edge  Step
   ====  ==========================================================================
   E0    read issued to one bank of the active image, sample copied to that bank
   E1    bank output taken into that bank's capture register at the macro's pins
   E1-2  sum + I and count + 1 at the bank, for both halves, and the bit mask
   E2    result written through the data input with the half's bit mask
   E3    earliest read of the next entry, to any bank
   ====  ==========================================================================

The read-modify-write of a bin ends at E2, two cycles after its read is
issued, against the limit of four. Every read is issued after the previous
write has landed, so two samples on one bin, one word or one bank need no
forward. A result register in front of the write would move the write to
E3, where it meets the next read of the same word. That read would then
need a forward from the pending write, which closes a loop of one cycle
through the update. Writing straight from the update removes the loop.

Every bank has its own update beside its pins. The six banks of an image
span about 2.4 mm along their channel, and a shared adder behind a six-bank
select would carry the loop from a capture register to the adder and back
to the data inputs over up to 1.3 mm of wire each way in one cycle. At the
bank the loop runs from the capture register through the two adders to the
data input without a select. The intensity, the half and the bank's write
enable reach the bank from registers loaded at E0. The half and the
saturation rule act on the bit mask only, so a full bin is not written and
keeps its value. Only the side paths cross the row: the saturated flag,
which is registered before it is counted, and the read data of the scan
port and of debug reads, which keep their latency of two cycles through a
six-to-one select.

An entry, or each half of a kind 2 entry, is taken every three core cycles,
or 1/3 = 0.333 entries per cycle.
The source needs 1/3.2 = 0.3125 samples per cycle in both modes (40 MS/s at
128 MHz, 10 MS/s at 32 MHz), which leaves 6.7% for frame tokens and for the
stall at a frame end.

The sum needs 22 bits, because a bin stops at 1023 hits of at most 4095
each and 1023 x 4095 = 4,189,185 < 2^22 = 4,194,304. The count needs 10
bits (1023).

3.4 Image processor
-------------------

The image processor reads the finished image in raster order. For each bin
the mean is m = sum / count (floor), or 0 for an empty bin (count = 0). It
writes zero to each word after reading it, and releases the image when its
pass ends.

A bin is a glint candidate if it is not on the image border (1 <= x <= 94,
1 <= y <= 62), is not empty, m > GLINT_THRESHOLD, m is greater than the
means of its neighbours (x - 1, y - 1), (x, y - 1), (x + 1, y - 1) and
(x - 1, y), and at least the means of (x + 1, y), (x - 1, y + 1), (x, y + 1)
and (x + 1, y + 1). The eight candidates with the largest m are kept, of
equal m the earlier in raster order. More than eight set GLINT_OVERFLOW. The
centroid of a kept glint is taken over its 3 x 3 window with the means as
weights w:

   gx = floor(sum(w (2 x + 1)) / sum(w))      (1/2 bin)
   gy = floor(sum(w (4 y + 2)) / sum(w))      (1/4 bin)

A pair of neighbours that are both non-empty, with exactly one of them below
PUPIL_THRESHOLD, gives an edge point midway between the two bin centres: for
(x, y) and (x + 1, y) the point (16 x + 16, 16 y + 8), for (x, y) and
(x, y + 1) the point (16 x + 8, 16 y + 16), in 1/16 bin. Points are ordered
by the pair's first bin (x, y), y first and then x, and of the two pairs of
one bin the pair with (x + 1, y) comes before the pair with (x, y + 1). They
are written to the edge list as {y, x}, 16 bits each. The first 512 points
are written. A 513th point sets EDGE_OVERFLOW, and the edge count holds at
512. The edge count in the packet is the number of points found, saturating
at 512, also when the pass writes none.

If the fitter holds the edge list when a pass starts, the pass writes no
point and the frame is flagged FITTER_BUSY and NO_FIT. At the end of a pass
the image processor starts the fitter with the edge count, unless the frame
is flagged DROPPED, EDGE_OVERFLOW or FITTER_BUSY, in which case it sends the
packet itself with NO_FIT set.

3.5 Fitter
----------

Each edge point (x, y) in 1/16 bin is taken relative to the image centre as
P = x - 768 and Q = y - 512, so \|P|, \|Q| <= 760. With S = 512 the conic
a P^2 + b P Q + c Q^2 + d P + e Q + f = 0 with a + c = 1 is written as
phi . theta = -P^2 with

   phi   = (P Q, Q^2 - P^2, P S, Q S, S^2)
   theta = (b, c, d / S, e / S, f / S^2)

so that every term of phi is of the order of S^2 and every unknown of the
order of 1. The unknowns are held as signed Q17.30 values in 48 bits.

**Moments.** Each lane accumulates, over the inliers it receives, the 15
moments M_ij = sum(P^i Q^j), i + j <= 4, in 49-bit signed accumulators
(512 x 760^4 < 2^48). Points are dealt to the lanes in turn, one point per
cycle from the edge list and one point per lane every two cycles. The lanes'
sums are added when the list has been read.

**Residual.** From the second iteration on, a point is an inlier if
\|r| <= FIT_REJECT, where with the previous theta = (b, c, d', e', f')

   r = ((b P Q + c (Q^2 - P^2) + (d' P << 9) + (e' Q << 9) + (f' << 18)) >>> 30) + P^2

computed exactly before the shift. In the first iteration every point is an
inlier. An iteration with fewer than five inliers ends the fit with NO_FIT.

**Normal equations.** G = sum(phi phi^T) and h = sum(phi (-P^2)) follow from
the moments:

   ====  ===============================  ====  ==========================
   G11   M22                              G23   S (M12 - M30)
   G12   M13 - M31                        G24   S (M03 - M21)
   G13   S M21                            G25   S^2 (M02 - M20)
   G14   S M12                            G33   S^2 M20
   G15   S^2 M11                          G34   S^2 M11
   G22   M04 - 2 M22 + M40                G35   S^3 M10
   G44   S^2 M02                          G45   S^3 M01
   G55   S^4 M00                          .     .
   h1    -M31                             h2    M40 - M22
   h3    -S M30                           h4    -S M21
   h5    -S^2 M20                         .     .
   ====  ===============================  ====  ==========================

G is symmetric. Its entries need 51 bits.

**Solve.** Let mx be the largest magnitude among the 15 entries of G's upper
triangle and the five of h, and sh = max(0, bitlength(mx) - 38). Then
A = G >>> sh and b = h >>> sh. Elimination, with every stored value
wrapped to 48 bits signed after each step, div() dividing with truncation
towards zero, and F = 30. Products and the dividends of div() are exact,
and only their results are wrapped::

   for k = 1 to 5:
       if A[k][k] <= 4096: NO_FIT
       for i = k + 1 to 5:
           l = div(A[i][k] << F, A[k][k])
           for j = k + 1 to 5: A[i][j] = A[i][j] - ((l A[k][j]) >>> F)
           b[i] = b[i] - ((l b[k]) >>> F)
   for k = 5 down to 1:
       acc = b[k] - sum over j > k of ((A[k][j] theta[j]) >>> F), subtracting in order of rising j
       theta[k] = div(acc << F, A[k][k])

Products are exact before their shift. A solve takes at most 2,000 cycles.

**Iterations.** Eight iterations are run, each from the whole edge list, the
residual test of each using the theta of the one before. An iteration takes
max(2 N / FIT_LANES, N) cycles for the list plus the solve.

**Ellipse.** From the final theta = (b, c, d', e', f') and a = 2^30 - c, all
Q30:

   disc = 4 a c - b^2                      (Q60; disc <= 0 gives NO_FIT)
   u0   = div((b e' - 2 c d') << 30, disc)
   v0   = div((b d' - 2 a e') << 30, disc)
   centre_x = 768 + (u0 >>> 21),  centre_y = 512 + (v0 >>> 21)
   F0   = f' + ((d' u0 + e' v0) >>> 31)

A CORDIC in vectoring mode gives R and the angle of (X, Y) = (a - c, b). If
X < 0, X and Y are negated and z starts at +65536 for Y >= 0 (before
negation) and -65536 otherwise, else at 0. For i = 0 to 15, with the values
of the step before: if Y >= 0, X += Y >>> i, Y -= X >>> i, z += T[i];
otherwise X -= Y >>> i, Y += X >>> i, z -= T[i]. T = 16384, 9672, 5110,
2594, 1302, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1 (atan 2^-i in units of
pi/65536). Then R = (X x 652032874) >>> 30. The major axis lies at
t = (z >>> 1) + 32768, wrapped into -32768 to 32767, and angle = t >>> 2.

   lambda_minor = (2^30 - R) >>> 1,  lambda_major = (2^30 + R) >>> 1
   (lambda_minor <= 0 or F0 >= 0 gives NO_FIT)
   semi_major = min(isqrt(div(-F0 << 30, lambda_minor) >> 12), 4095)
   semi_minor = min(isqrt(div(-F0 << 30, lambda_major) >> 12), 4095)

isqrt is the integer square root, rounded down. Every value of the ellipse
stage (disc, the numerators, u0, v0, F0, the quotients under isqrt and the
CORDIC's X and Y) is exact. From the 48-bit theta with disc > 0 they are
bounded by \|b| < 2^30, 0 < c < 2^30, \|u0|, \|v0| < 2^109 and
d' u0 + e' v0 < 2^157, which sizes the datapath. Centres saturate to 13 bits
signed. With NO_FIT every ellipse field and inlier_count is 0.

**Shared multiplier.** The solver and the ellipse stage share one 48 x 48
multiplier, which takes a new product at most every fifth cycle and returns
it nine cycles after taking it. The solver issues a product whenever the
multiplier is ready and keeps several in flight. It reads the entry that a
product is subtracted from in the cycle before the product returns. That
read is exact only while products return at least two cycles apart, and
two RTL assertions compare it with the entry in the cycle of use. The
ellipse stage raises its request for one cycle only, so the multiplier must
be ready in every cycle in which the stage raises it. The stage issues one
product for each multiplication of its program and none while a product is
in flight, because it takes the first product that returns as the result of
its current step.

3.5.1 Fitter widths
~~~~~~~~~~~~~~~~~~~

The widths of section 3.5 follow from the range of the edge points and
from the 512 points of the list. They are derived in the following table.

.. table:: Fitter widths

   ===============  ========  ====================================================================
   Value            Bits      Derivation
   ===============  ========  ====================================================================
   P, Q             11        x in 8 to 1528 and y in 8 to 1016 (1/16 bin), so \|P| <= 760, \|Q| <= 504
   moment M_ij      49        \|P^i Q^j| <= 760^4 = 3.34 x 10^11; 512 x 760^4 = 1.71 x 10^14 < 2^48
   entry of G, h    51        the largest, G22, is at most \|M04| + 2 \|M22| + \|M40| <= 6.83 x 10^14 < 2^50
   A, b after sh    39        bit length at most 38, plus sign
   elimination      48        47 - 38 = 9 bits of headroom for the growth of reduced entries
   theta            48        Q17.30: sign, 17 integer and 30 fraction bits
   ===============  ========  ====================================================================

The bound for G22 holds whatever the order of its additions. The entries
that carry powers of S are smaller: G55 = S^4 M00 <= 2^36 x 512 = 2^45, and
G23 = S (M12 - M30) <= 2^9 x 2 x 512 x 760^3 = 2.3 x 10^14.

The normalization keeps the largest entry of G and h below 2^38. The pivot
limit of 4096 = 2^12 is then 2^-26 of that entry, so a pivot at or below it
marks a set of points that fixes no conic (a line, a blink, or fewer than
five distinct points), and the fit ends with NO_FIT.

For a real ellipse inside the image every unknown is of the order of 1
(estimate: \|b| < 1, 0 < c < 1, \|d / S| <= 4.5 and \|f / S^2| < 16, with
centres and semi-axes below 1.5 S). The 17 integer bits therefore give
headroom for the first iterations of a poorly conditioned set, and the 30
fraction bits resolve 2^-30 of the unit.

3.6 Gaze port
-------------

gaze_tx takes finished packets from the fitter and from the image processor.
It holds the packet being sent and two more. A packet that finds all three
places full is lost and counted in LOST and in the next packet's lost field,
which gaze_tx writes into beat 0 when the packet leaves. gz_valid, gz_last
and gz_data come straight from registers, and gz_ready goes straight into a
one-beat skid register.

3.7 Throughput and result latency
---------------------------------

The throughput figure cycles_per_sample is the number of core cycles over
the counted frames divided by the samples taken in over them (binned,
ambient or outside the image). Only frames sent at the mode's full rate and
touched by no clock switch are counted. A sample lost to a full FIFO lowers
the divisor and raises the figure. The expected values are given in the
following table.

.. table:: Throughput

   =====  =============  ==========  ==================  ==================
   Mode   Sample rate    Core clock  cycles_per_sample   Binner capacity
   =====  =============  ==========  ==================  ==================
   FULL   40 MS/s        128 MHz     128 / 40 = 3.2      3 cycles per entry
   LOW    10 MS/s        32 MHz      32 / 10 = 3.2       3 cycles per entry
   =====  =============  ==========  ==================  ==================

The limit is 3.2 in both modes, printed to two decimals.

The result latency runs from a frame's end (the next frame start at the
sample port) to the first beat of its packet with gz_ready high. An
iteration of the fit takes max(2 N / FIT_LANES, N) cycles for the list and
at most 2,000 for the solve, for N edge points, so a third lane adds no
speed. The budget for N = 512 is given in the following table, beside the
figures that the fitter's unit bench measured at the worst of 433 fits on
the release 2.0 RTL (list pass 1,037 and 528 cycles, solve 1,672, ellipse
stage 815).

.. table:: Result latency, N = 512

   ===================  ==============================  ==============================
   Step                 FIT_LANES = 1 (cycles)          FIT_LANES = 2 (cycles)
   ===================  ==============================  ==============================
   image pass           10,000                          10,000
   eight iterations     8 x (1,024 + 2,000) = 24,192    8 x (512 + 2,000) = 20,096
   ellipse and packet   1,000                           1,000
   total                35,192                          31,096
   limit                40,000                          40,000
   margin               4,808 (12%)                     8,904 (22%)
   fit, release 2.0     22,337                          18,265
   fit, release 2.1     22,809                          18,737
   ===================  ==============================  ==============================

Release 2.1 registers the solver's moment term before the build adds it and
its pivot test before the pivot is judged. Each of the 27 build steps of
both passes and each of the five pivot tests then takes one cycle more, so a
complete solve takes 59 cycles more (1,731 for the unit bench's worst) and a
fit at most 8 x 59 = 472 more. The last row adds these to the measured fit.
Sign-off's bench check on the release 2.1 RTL gave a result latency of
24,716 cycles, 472 more than the 24,244 of run r20, as the added cycles
predict.

The image pass reads 3,072 words, and the single-port line buffer takes one
write and two reads for each of them, so the pass needs 3 x 3,072 = 9,216
cycles plus the pipeline, within 10,000. The frame token reaches the binner
within about 40 core cycles of the frame start (at most 13 entries ahead of
it at three cycles each), which the allowance for the ellipse and the
packet covers. A frame must last at least one image pass (10,000 cycles,
78 us in FULL and 313 us in LOW) for no sample to be lost, and as long as
the whole processing of the frame before it for every frame to be fitted.
A frame in progress when the core switches to LOW must therefore last at
least 313 us, because the pass of the frame before it then runs on CLK_LO.
A shorter one leaves the next frame waiting for a free image, and that
frame loses samples.

4 Memories
==========

The memories are the kit's single-port macros, each behind a wrapper that
ties A_DLY to 1 and the BIST inputs to 0 and holds a capture register at
the data outputs, clock-gated by the read. The wrapper's read data is valid
two edges after the read is presented.

.. table:: Memories

   ========================  ===================================  ================  ===================
   Instances                 Macro                                Size (um)         Use
   ========================  ===================================  ================  ===================
   image A and B, banks 0-5  RM_IHPSG13_1P_512x64_c2_bm_bist      784.48 x 191.34   image banks
   line_buf                  RM_IHPSG13_1P_256x32_c2_bm_bist      416.64 x 118.78   four mean lines
   edge_list                 RM_IHPSG13_1P_512x32_c2_bm_bist      416.64 x 191.34   pupil-edge points
   ========================  ===================================  ================  ===================

4.1 Memory timing
-----------------

The macros' pins lie on one long edge on Metal2, with the clock pin at the
middle of that edge and the data pins spread along it. The macros block
Metal1 to Metal4, and their supplies VDD!, VDDARRAY! and VSS! run
north-south on Metal4. The figures of the kit's Liberty files at the slow
corner (1.08 V, 125 C) are given in the following table, read at a clock and
input slew of 0.107 ns and an output load of 10 fF. The range of each table
follows in brackets. The enable and address figures are the same for the
three macros.

.. table:: Memory timing, slow corner

   ===========================  ====================  ====================  ====================
   Arc (ns)                     512x64                512x32                256x32
   ===========================  ====================  ====================  ====================
   A_CLK to A_DOUT              6.48 [6.31, 6.73]     6.45 [6.27, 6.69]     5.19 [5.02, 5.44]
   setup A_MEN                  0.45 [-0.21, 0.97]    0.45                  0.45
   setup A_WEN                  0.44 [-0.22, 0.97]    0.44                  0.44
   setup A_REN                  0.12 [-0.61, 0.65]    0.12                  0.12
   setup A_ADDR                 -0.60 [-1.27, -0.07]  -0.60                 -0.60
   setup A_DIN, A_BM            -0.77 [-1.10, -0.31]  -0.68 [-0.96, -0.22]  -0.69 [-0.96, -0.22]
   hold A_MEN, A_WEN, A_REN     0.41 [-0.17, 0.94]    0.41                  0.41
   hold A_ADDR                  0.85 [0.17, 1.38]     0.85                  0.85
   hold A_DIN, A_BM             0.99 [0.41, 1.22]     0.85 [0.33, 1.08]     0.85 [0.33, 1.08]
   ===========================  ====================  ====================  ====================

At the fast corner (1.32 V, -55 C for the macros) the same reading gives
2.37 ns from clock to data out for the 512-word macros and 1.90 ns for the
256-word one, 0.34 ns of hold on the address and 0.32 to 0.37 ns on data and
mask.

The scan flip-flops of the kit give the figures of the following table at
slews of 0.1 ns and a load of 5 fF.

.. table:: Scan flip-flops

   ===============  =====================  ==============  ====================
   Cell             Setup D, slow (ns)     CLK to Q, slow  CLK to Q, fast (ns)
   ===============  =====================  ==============  ====================
   sg13g2_sdfrbp_1  0.35                   0.36            0.17
   sg13g2_sdfbbp_1  0.26                   0.54            0.24
   ===============  =====================  ==============  ====================

The read path from a data-out pin to its capture register is budgeted in
the following table for the 512-word macros, with 5% late derate on the
macro's delay.

.. table:: Read budget, FULL, slow corner

   ==========================================  ==========
   Item                                        ns
   ==========================================  ==========
   period                                      7.8125
   setup uncertainty                           -0.2344
   A_CLK to A_DOUT, 6.48 x 1.05                -6.805
   setup of the capture register (sdfrbp_1)    -0.351
   left for wire, clock skew and derate        0.422
   ==========================================  ==========

The 0.42 ns must cover the wire from the pin to the register, the skew
between the macro's clock pin and the register's, and the derate of the
clock branches that the two do not share. A two-input multiplexer
(sg13g2_mux2_1) takes 0.21 ns at the slow corner, and the six-bank select
would take three levels, so the capture register sits within a few microns
of its pin with nothing in front of it. The macro's clock pin must arrive
no later than its capture registers. The same budget leaves 0.46 ns for the
edge list and 1.78 ns for the line buffer.

The write path from the capture register through the bank's own update to
A_DIN has the whole cycle, because the data and mask setup of the macros
is negative: 7.8125 - 0.2344 - 0.36 + 0.77 = 7.99 ns before derate. The
enables need 0.45 ns of setup.

The input hold of the macros at the slow corner (0.85 ns on the address,
0.99 ns on data and mask) exceeds a flip-flop's clock-to-output of 0.36 ns,
so hold is repaired with delay cells on address, enable and mask nets
(sg13g2_dlygate4sd3_1 gives 0.61 ns at the slow corner and 0.28 ns at the
fast one). Data bits reach A_DIN through the bank's adder. In LOW
every read margin grows by 31.25 - 7.8125 = 23.4 ns.

4.2 Memory enables
------------------

A macro draws its power mainly in the cycles in which A_MEN is high, but
the kit's power tables also charge a cycle in which a disabled macro sees a
read or write enable. A cycle with A_MEN, A_REN and A_WEN all high is a
write-through, which drives the written word to A_DOUT as well. The energy
at the clock pin per cycle is given in the following table, from the
typical tables (1.20 V, 25 C).

.. table:: Macro energy per cycle, typical corner

   =====  =====  =====  =============  ============  ============  ============
   A_MEN  A_REN  A_WEN  Operation      512x64 (pJ)   512x32 (pJ)   256x32 (pJ)
   =====  =====  =====  =============  ============  ============  ============
   0      0      0      none           0             0             0
   0      1      0      none           0.35          0.32          0.30
   0      0      1      none           0.55          0.54          0.50
   0      1      1      none           2.13          1.22          1.14
   1      0      0      none           0             0             0
   1      1      0      read           68.90         36.01         26.01
   1      0      1      write          80.02         42.32         33.45
   1      1      1      write-through  91.42         47.61         37.73
   =====  =====  =====  =============  ============  ============  ============

Every macro of the block keeps the following rules in every cycle after
reset.

* A_MEN is high only in a cycle in which the macro reads or writes one
  word, so exactly one of A_REN and A_WEN is high with it. Write-through is
  never used, because its output is never taken and it costs 12 to 14%
  more than a write.
* The edge list and the line buffer have enable nets of their own. Their
  A_REN and A_WEN are high only while A_MEN is high.

The six banks of one image share their A_REN and A_WEN nets, so a disabled
bank sees the read or write enable of the bank that is accessed. Binning a
sample then costs 5 x (0.35 + 0.55) = 4.5 pJ in the five other banks, or
0.18 mW at 40 MS/s, by the typical tables.

5 Floorplan
===========

The floorplan follows the data flow. Samples enter at the west edge, the
images sit in a stack of macros at the north, and the image processor,
fitter and gaze port run along a band at the south, towards the gaze pins at
the east edge. The figures below revise the first arrangement of the
macros, in which a row of three banks with its halos did not fit the core
width.

5.1 Outline
-----------

The outline is derived in the following table. The cell area is an estimate
until the first synthesis, which replaces it.

.. table:: Outline

   ===========================  =========================================  ==================
   Item                         Derivation                                 Value
   ===========================  =========================================  ==================
   standard cells               about 105,000 cells (estimate)             1.9 mm2
   macros                       12 x 0.1501 + 0.0495 + 0.0797              1.930 mm2
   core area                    (1.9 + 1.930) / 0.62                       6.18 mm2
   core width                   3 x 784.48 + 3 x 10 + 376 (corridor)       2,760 um
   core height                  6.18 mm2 / 2,760 um                        2,240 um
   aspect ratio                 2,760 / 2,240 (limit 1.6)                  1.23
   die                          core + 2 x 30 um for the ring              2,820 x 2,300 um
   die area                     limit 7 mm2                                6.49 mm2
   ===========================  =========================================  ==================

The utilization is 62% of the core, macros included. Outside the macros and
their halos (about 2.2 mm2) the cell density is about 1.9 / 4.0 = 48%
(estimate).

5.2 Macros
----------

The twelve banks stand in four rows of three, from the north edge down. The
rows of one image face each other across a channel of 120 um between macro
edges, so that every bank's pins face the capture registers of its own
image. The two middle rows meet back to back, one 10 um halo apart. The
rows are given in the following table, from north to south.

.. table:: Macro rows

   ===============  ===========  ===========  ===========================  ============
   Row              Macros       Orient.      Pins                         Height (um)
   ===============  ===========  ===========  ===========================  ============
   A, top           A0 to A2     R0           south, into channel A        191.34
   channel A        .            .            .                            120
   A, bottom        A3 to A5     MX           north, into channel A        191.34
   gap              .            .            .                            10
   B, top           B0 to B2     R0           south, into channel B        191.34
   channel B        .            .            .                            120
   B, bottom        B3 to B5     MX           north, into channel B        191.34
   gap              .            .            .                            20
   small macros     line_buf,    R0           south, towards the image     191.34
                    edge_list                 processor
   ===============  ===========  ===========  ===========================  ============

The stack is 1,227 um high, which leaves a south band of about 1,000 um.
The first bank column stands at the west edge and the other two at the east
edge. The 376 um between them (2,760 - 3 x 784.48 - 3 x 10) form the
corridor, the only path north and south through the stack below Metal5,
because the macros block Metal1 to Metal4 and Metal5 runs east-west. The
corridor carries the clock trunk to both channels, the sample stream from
the FIFO to the binner, and the read data from the channels down to the
image processor. The small macros stand under the second bank column.

Each channel holds its image's capture registers (384), the six per-bank
updates and the read-data select of the scan port, about 7,000 cells (estimate). The 100 um between
the halos over the 2,363 um of bank edge give about 0.24 mm2, a density of
about 60% at 20 um2 a cell. Every macro keeps a 10 um halo, and no standard
cell is placed over a macro. Macro positions are computed from the LEF sizes,
the halo, the channel and the corridor, and snapped to the site and row
grid.

5.3 South band and pins
-----------------------

Only the two channels are fenced. Each channel's region is exclusive and
holds its image's capture registers and datapath, and a cell that repair
adds later joins a channel only when all its loads, or for logic all its
inputs, lie in that channel. Every other cell belongs to no group, so
global placement alone places the units of the south band and the
corridor. It pulls each cell towards the cells and pins that it connects
and spreads the cells by density, so the units land by their connections
rather than by their pins. The placement on the final layout of release
2.1 is given in the following table, as the span from the 5th to the 95th
percentile of each unit's named cells, with the origin at the die's south
west corner (run r22).

.. table:: Unit placement, release 2.1 (run r22)

   ==============  ==============  ==============  ========================================================
   Unit            x (um)          y (um)          Reason
   ==============  ==============  ==============  ========================================================
   smp_frontend    40 to 830       620 to 1,630    input capture at the west pins; the rest spreads along
                                                   the foot of bank B3 towards the corridor
   smp_fifo        830 to 1,060    1,710 to 2,010  north end of the corridor, between the two channels that
                                                   its read side feeds
   image_proc      870 to 2,420    780 to 2,000    the corridor from channel A down to the band, beside the
                                                   read data of both channels and the line buffer; a part
                                                   east of the edge list
   binner          780 to 1,130    720 to 1,550    the foot of the corridor and up it towards the channels,
                                                   beside the APB registers that read its counters and
                                                   debug port
   apb_regs        430 to 1,090    760 to 1,090    west of the middle above the fitter, between the front
                                                   end that takes the calibration and the binner's counters
                                                   and debug port
   gaze_tx         1,300 to 1,710  590 to 910      the middle of the band under the line buffer and the edge
                                                   list; its packet places load from the fitter and the
                                                   image processor, and only its port registers reach pins
   fitter          200 to 2,680    130 to 820      the south of the die from west to east, and up under
                                                   bank B5 east of the edge list; the largest unit, which
                                                   connects mostly to itself, takes the free area
   clock_ctrl      960 to 1,420    30 to 980       the clock switch and the core clock's test mux beside the
                                                   clock pins at the middle of the south edge; the reset
                                                   synchronizers together at the foot of the corridor
                                                   (x about 970 um), the sample clock's test mux at its pin
   ==============  ==============  ==============  ========================================================

The pins are given in the following table.

.. table:: Pins

   =====  =====  ====================================================================
   Edge   Pins   Placement
   =====  =====  ====================================================================
   west   77     sample bus, centred on the south band, clk_smp in the middle
   east   68     gaze port, centred on the south band, clk_core in the middle
   south  122    clock, reset and test pins at the middle, scan inputs to the west, APB and scan outputs to the east
   =====  =====  ====================================================================

The gaze port's registers lie 1.2 to 1.8 mm from its pins and the APB
registers 1.2 to 1.9 mm from theirs, as Manhattan distances from the 5th
to the 95th percentile (run r22). Their port paths still meet their
budgets, with the worst slack of each group in FULL given in the following
table. The gaze port holds the thinnest margins, so a layout that moves
its registers farther from its pins must be timed against them.

.. table:: Worst port slack, release 2.1 (ns, run r22, FULL)

   ==============================  ===========================  ====================  ====================
   Ports                           Budget                       Setup, slow corner    Hold, fast corner
   ==============================  ===========================  ====================  ====================
   gz_data, gz_last, gz_valid      65% of the core period       +0.774 (gz_data)      +0.298 (gz_data)
   gz_ready                        65% of the core period       +0.752                +0.113
   APB inputs                      9.0 ns                       +4.670 (apb_paddr)    +0.211 (apb_psel)
   APB outputs                     9.0 ns                       +8.432 (apb_pready)   +0.280 (apb_irq)
   sample inputs                   1.0 ns min, 11.0 ns max      +10.644 (smp_valid)   not in the extract
   smp_ir_gate                     11.0 ns                      +10.522               not in the extract
   ==============================  ===========================  ====================  ====================

The plan view of release 2.1 is sketched below, with north at the top. The
column marked with colons is the corridor.

::

   +----------------------------------------------------------------------------+
   | A0  R0, pins down   :   FIFO   : A1  R0, pins down  | A2  R0, pins down    |
   |======= channel A: capture registers, per-bank updates (image A) ===========|
   | A3  MX, pins up     :  image   : A4  MX, pins up    | A5  MX, pins up      |
   | B0  R0, pins down   :processor : B1  R0, pins down  | B2  R0, pins down    |
   |======= channel B: capture registers, per-bank updates (image B) ===========|
   | B3  MX, pins up     :          : B4  MX, pins up    | B5  MX, pins up      |
   |front APB registers :          : line_buf  edge_list    image processor     |
   |end                   binner       gaze_tx                  fitter          |
   |                                   gaze_tx                                  |
   |                  fitter lanes and solver, west to east                     |
   |                                   clock_ctrl                               |
   +----------- south: scan inputs, clocks, reset, APB, scan outputs -----------+
     west: sample bus                                            east: gaze port

5.4 Spare cells
---------------

From release 2.2 the block carries spare cells, so that a later fix of a
few tens of cells can be made in metal only. They stand in islands of 22
cells. The mix of an island is sized on the request change of section
2.4.1 for one instance (a flip-flop and nine gates), as the pattern of
such a fix, and is given in the following table with the areas of the
kit's LEF.

.. table:: Spare island

   ================  =====  ===========  ==============================================================
   Cell              Count  Area (um2)   Use
   ================  =====  ===========  ==============================================================
   sg13g2_sdfrbpq_1  2      127.008      a new flip-flop of the pattern fix (live), and one more
   sg13g2_slgcp_1    1      30.845       shift-only clock gate of the two flip-flops
   sg13g2_and2_1     1      9.072        the pattern fix (taken)
   sg13g2_or2_1      1      9.072        the pattern fix (asked)
   sg13g2_o21ai_1    1      9.072        the pattern fix (pending)
   sg13g2_a21oi_1    1      9.072        the pattern fix (live)
   sg13g2_nor2_1     2      14.515       the pattern fix (pending, live)
   sg13g2_inv_1      2      10.886       the pattern fix (live, done)
   sg13g2_nand2_1    2      14.515       the pattern fix (done), and one more
   sg13g2_mux2_1     1      18.144       a hold or select multiplexer
   sg13g2_xor2_1     1      14.515       a compare or toggle
   sg13g2_buf_4      1      14.515       the drive of a net longer than the limit of section 5.4.1
   sg13g2_tielo      5      36.288       ties for the 28 inputs held low, at most 8 each
   sg13g2_tiehi      1      7.258        the flip-flops' RESET_B, and a constant 1 for a fix
   total             22     324.778
   ================  =====  ===========  ==============================================================

Beyond the pattern fix an island keeps a flip-flop, a NAND, a multiplexer,
an XOR and a buffer to spare. The tie cells keep the kit's fanout limit of
8.

5.4.1 Placement
~~~~~~~~~~~~~~~

The islands stand at the centres of a grid of about 300 um over the core,
9 columns by 7 rows on the core of release 2.1 (306.6 x 301.9 um). A grid
point on a macro, its halo or a channel fence moves to the nearest free
point outside them within half a pitch, and is dropped if there is none.
Each channel instead holds islands on its centre line, one per about 300 um
of its length, three in the part west of the corridor and five in the part
east of it. These islands join the group of their fence, because the fences
are exclusive. The flow takes the macros, halos
and fences from the database (blockages and regions), not from fixed
coordinates. On the floorplan of release 2.1 this gives 42 islands in the
south band and the corridor and 8 in each channel, 58 in all (estimate of
the plan, from the final layout of run r21). The flow placed 60 islands of
1,320 cells on the trial layout of run r24.

The cells of an island stand next to each other. They are legalized once
and then fixed and marked dont_touch, so that no later stage moves, sizes
or removes them. Each is named spare_<island>_<cell>_<n>, with the island's
number, the kit cell without its prefix and drive, and a count from 0 (for
example spare_12_nor2_1).

Every input of a spare logic cell is tied to one of its island's tielo
cells, and every output is left open. The island's clock gate has GATE and
SCE both on scan_en and CLK on the free clock of the units around the
island (the core clock in the channels and among the core units, pclk
among the APB registers, clk_smp among the front end). Its GCLK clocks the
island's two flip-flops, whose D is tied low, RESET_B tied high, and SCE on
scan_en. The scan stitch puts them on the 16 chains like every other
flip-flop. The gate is open while scan_en is high and closed otherwise, so
the spare flip-flops shift in scan and hold a constant value in function.
GATE must not be tied low, because timing analysis then holds GCLK at 0 in
shift, and the chain inputs that follow a spare flip-flop are timed in no
mode. The scripts treat a spare_* flip-flop as spare only while its clock
comes from its island's gate, whose GATE and SCE share one scan enable,
and its D is tied. Otherwise the normal rules apply to it, the gate classes
of section 6.3.4 and the chain membership included.

Every register of the design must lie within 320 um of an island, measured
as the Manhattan distance from the register's centre to the island's
centre. On the final layout of release 2.1 (run r21) the grid gives at
most 302 um (u_fitter.record[5]) and 248 um or less for 95% of the 16,150
registers (estimates of the plan). The rule gives one island per register,
not one per instance of a fix. The four instances of section 2.4.1 reach
four distinct islands within 325 um on that layout, so the pattern fix
finds an island of its own for each instance. The record of a fix gives
the routed length of each of its nets.

The rule follows from the weakest _1 output in an island driving a net of
the fix at the slow corner, whose transition must stay within the kit's
Liberty limit. The derivation is given in the following table, from the
slow Liberty (1.08 V, 125 C) and the flow's signal wire values.

.. table:: Distance rule

   ==========================================================  ================
   Step                                                        Value
   ==========================================================  ================
   Liberty max_transition (default of the slow library)        2.507 ns
   weakest island output at the slow corner                    sg13g2_o21ai_1
   its load at that transition, input slew up to 1.26 ns       0.167 pF
   two sink pins (largest island input 5.3 fF)                 0.010 pF
   signal wire capacitance, 0.173 fF/um x 1.12                 0.194 fF/um
   longest net, with the far-end slew of 2.07 ohm/um           800 um
   net out to two registers on opposite sides of the island    2 x distance
   distance at which such a net reaches 800 um                 400 um
   rule, leaving 20% of the length for routing detours         320 um
   ==========================================================  ================

Every other logic cell of the island reaches the limit at a larger load,
the nor2, a21oi and xor2 near 0.195 pF, and the and2, or2, inv, mux2 and
the flip-flop's Q only beyond their max_capacitance of 0.3 pF. At 800 um
the wire adds 0.145 ns of Elmore delay, which raises the far-end transition
(20% to 80%) to 2.49 ns. A net of the fix that would route longer than
800 um takes the island's buffer.

5.4.2 Use in a fix
~~~~~~~~~~~~~~~~~~

A fix that uses a spare cell lifts the ties of the pins it uses and makes
its connections in metal. Its record names each net, by the following
rules:

* RESET_B of a spare flip-flop goes to the reset of the register group that
  it joins, at the nearest buffer of that reset's tree. In the pattern fix
  that is apb_rst_n for the live flag, which presetn drives, and not the
  power-up reset of the request beside it.
* CLK moves from the island's gate to a leaf of the free clock for the
  ungated classes of section 6.3.4 (the free pclk for a handshake
  register), or to the gate of a register group whose enable already
  covers the new register's load (section 6.3.1). No gated leaf serves an
  ungated class.
* A clock gate drives at most four flip-flops directly (section 6.1), so a
  fix adds a load to a gate's own net only below four, and every clock pin
  keeps the slew of 150 ps.
* SCE stays on scan_en. The flip-flop stays on its chain when its new
  clock is the clock tree of its chain neighbours, and is otherwise
  restitched beside a flip-flop of that tree, because the island holds no
  lockup latch. A flip-flop moved to pclk sits on a pclk chain next to an
  APB flip-flop.
* If a fix uses the island's clock gate, GATE moves from scan_en to the
  enable of the registers that the gate then clocks, and SCE stays on
  scan_en.
* A spare logic gate takes its inputs from the nets of the fix and drives
  its load, through the island's buffer for a net longer than 800 um.

The fix then keeps every flip-flop scanned and every gate within the rule
of section 6.3.1. Sign-off's shift hold and the gate count on the changed
database check the clock and chain connections.

5.4.3 Count, area and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count follows from the distance rule, which every later fix needs,
rather than from the pattern fix. On 58 islands there are 116 spare
flip-flops and 754 spare logic cells, the gates and ties aside, and the
pattern fix for all four instances of section 2.4.1 would take four
islands (4 flip-flops and 36 logic cells). The figures are given in the
following table. The leakage is read from the
kit's typical Liberty (1.20 V, 25 C) in the tied state, inputs low. For the
flip-flops, the clock gate and the tie cells the Liberty gives no such
state, and their cell value is used.

.. table:: Spare cells (estimate of the plan)

   ============================  ==============  ===============================
   Figure                        One island      58 islands
   ============================  ==============  ===============================
   cells                         22              1,276
   area                          324.8 um2       18,837 um2
   leakage, typical corner       3.81 nW         221 nW
   clock gate, FULL              1.9 uW          0.110 mW
   ============================  ==============  ===============================

A closed gate on the free clock draws about 1.898 uW at 128 MHz (section
6.3.5), so the 58 gates add at most 0.110 mW in FULL and about a quarter
of that in LOW, less for the islands on pclk and clk_smp. The branches of
the clock trees that reach them are not estimated. The workload drew
17.09 mW against 17.6 mW (run r21) and the low run 7.26 mW against 7.8 mW
(run r22). The leakage of the islands is 0.003% of the low run.

Release 2.2 was planned to keep the outline and pins of release 2.1. The netlist of release 2.1 takes 62.13% of the core (3.620 mm2
of 5.827 mm2, run r21), and the spare cells add 0.32 of a point, for a
starting utilization of 62.45% (estimate of the plan; 62.46% on the trial
layout of run r24). The RTL of release 2.2 adds the request change of
section 2.4.1, the frame tokens of section 3.1 and the switch handshake of
section 2.3, whose cells are counted on its own synthesized netlist. The
floorplan check measures the utilization on the placed layout and holds
the 62% of section 8 to within 0.5 of a point, which leaves about 2,800
um2 beyond release 2.1 with its spares. A design that exceeds it takes a
core taller by whole rows, and with it a new LEF. The fixes took more
than that, so the core of release 2.2 is three rows
(11.34 um) taller, for a starting utilization of 62.39% (netlist 62.06%,
spare cells 0.33%, run r26). Sign-off's frozen check then holds the ports
and their order on each side to those of release 2.1.

A change of the size of release 1.1's ECO cannot be made with spare cells.
That ECO added 530 logic cells (403 copied logic cells, 2 registers and 158
cells from repair, mostly buffers of the new reset tree) and moved 241
reset pins, most of it among the APB registers south of the stack (run
r14). The 1,366 APB registers span about 870 x 390 um, which holds 6
islands with 90 usable cells, 12 of them flip-flops and 6 buffers. A change
of that size concentrated in one region exceeds the local spares several
times over, and its 158 buffers alone exceed the 58 of the whole die. Such
a change needs an ECO with placement, as run r14 made, or a new layout.

6 Clock tree and power
======================

6.1 Clock trees
---------------

The clock trees have the targets of the following table at the slow corner,
with insertion measured from the clock's input pin.

.. table:: Clock tree targets

   ==========  ================  ===============  ===========
   Tree        Modes             Insertion (ns)   Skew (ns)
   ==========  ================  ===============  ===========
   core        full, low         at most 3.0      0.6
   clk_smp     full, low         at most 2.7,     0.5
                                 aimed at 1.3
   ==========  ================  ===============  ===========

The core tree is one tree below the test mux that follows the clock switch,
and it serves both functional modes, so its insertion and skew are measured
from clk_hi in full and from clk_lo in low. The clock switch and the test
mux sit within 50 um of the clock pins. The trunk runs up the corridor on
Metal4 and Metal5 at double width and spacing, and branches east and west
along the two channels and the south band. The farthest sinks, at the east
end of channel A, lie about 0.4 + 2.0 + 1.8 = 4.2 mm of wire from the clock
pins (estimate from the floorplan: to the corridor, north to channel A, and
east along it). This is the main clock risk. The tree is measured after
clock tree synthesis. If it misses 3.0 ns, the clock pins and the clock
control move below the corridor, which cuts the path to about 3.8 mm. Each
macro's clock pin arrives no later than its capture registers, as section
4.1 requires.

clk_core leaves the block from a leaf of the core tree beside gaze_tx,
balanced with the gaze registers, so that its pin carries the same edge as
the gaze data. The gaze budget of 65% of the period counts from the mean
clock arrival at the gaze registers, which leaves 7.8125 x 0.35 - 0.2344 =
2.50 ns inside the block for clock-to-output and the wire to the pin in
FULL.

The sample inputs are timed at the clk_smp pin with a minimum input delay of
1 ns, so every picosecond of the clk_smp tree costs hold on the 75 sample
inputs, while the tree reaches about 2,000 registers (estimate). The hold
slack at the slow corner is about 1.0 + 0.2 - L - 0.05 + 0.24 ns for an
insertion L, with 0.2 ns from pin to register and the flip-flop's hold of
-0.24 ns (estimates). That is about -1.3 ns at L = 2.7 ns and about +0.1 ns
at L = 1.3 ns. The tree is therefore aimed at 1.3 ns, with the front end and
the FIFO's write side at the west pins, and delay cells repair what remains.
The setup side leaves 25 - 11 - 0.75 = 13.25 ns for the path from pin to
register, so the delay cells cost no setup.

Clock gates are the scan-enabled sg13g2_slgcp_1, with the test input on
scan_en, so that every flip-flop behind a closed gate still shifts (section
6.3). The kit has this gate in one size only, so a leaf gate drives at most
four flip-flops directly, or a buffer follows it, which keeps the clock-pin
slew within 150 ps. No clock net drives more than 8 sinks, the fanout limit
of the kit's Liberty.

6.2 Power grid
--------------

The block has two supply nets, VDD and VSS. The macros' VDD! and VDDARRAY!
pins join VDD, and their VSS! pins join VSS. The layers of the grid are given
in the following table.

.. table:: Power grid

   ==========  ===========  ==============================================
   Layer       Direction    Use
   ==========  ===========  ==============================================
   Metal1      east-west    standard-cell rails
   Metal4      north-south  macro supply pins, inside the macros
   Metal5      east-west    straps over each macro, across its supply pins
   TopMetal1   north-south  straps over the whole core, and the ring
   TopMetal2   east-west    straps over the whole core, and the ring
   ==========  ===========  ==============================================

Metal1 and Metal5 both run east-west, so the rails are joined by via stacks
to the TopMetal1 straps that cross them. The Metal5 straps over the macros
join TopMetal1 where they cross it. The ring lies in the 30 um margin around
the core. Signals use Metal2 to Metal5.

The static drop must stay within 3% of the supply on each net (VDD and
VSS) at the workload's power. The level is flat, so it has the whole 3%.
When the block sits on the chip, its share of the chip's budget is set
by the chip, as the integration notes say.

6.3 Clock gating
----------------

Every register group that holds its value in some cycle of its clock sits
behind a clock gate. The gates are clock_gate instances in the RTL
(sg13g2_slgcp_1, a latch gate with a test input). The RTL ties the test
input low, and scan insertion joins it to scan_en, so every gate is open in
shift. Synthesis adds no gate of its own, because it keeps every register
by name and keeps the enable of a kept register as a multiplexer.

The gates form one level, so no flip-flop's clock passes two gates, and
every gate takes the free core, sample or APB clock at its clock pin. Fine
gates stop single register groups. In the image processor, the fitter and
the gaze port's packet logic, a unit gate stops the registers that have no
fine gate while the unit is idle, and its enable is also a term of every
fine gate's enable in the unit (section 6.3.2). Release 2.0 placed the unit
gates in front of their units' fine gates, and that second level took the
core clock's insertion to 3.89 ns against 3.0 ns (run r20, section 6.3.5).

Release 1.1 gated 3,378 of its 16,035 flip-flops (21.1%, counted on its
routed netlist). Its workload held 99.4% of all flip-flop cycles at the same
value, and of its 85.9 mW (sign-off run r16) 23.2 mW went to the clock tree
and 57.6 mW to the flip-flops, nearly all at their clock pins, against
3.5 mW for the macros (breakdown of run r17).

6.3.1 Gate rule
~~~~~~~~~~~~~~~

A gate may be closed in a cycle only if every register behind it keeps its
value in that cycle. Its enable is therefore a superset of the load
conditions of its registers, synchronous clears and resets included. Where
the enable equals the load condition, the register loses its hold
multiplexer. Where the exact condition comes too late for the gate, the
enable is an earlier superset (a state or a valid bit), and the register
keeps the exact condition as a multiplexer behind the gate.

Two unit gates rest on a wider argument, which is given with them in
section 6.3.2: the gaze port and the image processor close while some of
their registers are written in every cycle, but only once every such
register already holds the value that it would write.

Every gate is also open while the reset of its registers is asserted, so
that the registers see clock edges during a reset as they did in release
1.1. Their asynchronous reset does not need them, but a simulation with two
states and a random start can begin with a reset that never falls, and then
only a clock edge resets them. The resets leave reset synchronizers, so the
term is timed like any other.

An enable is a register output or a function of a few gates of registers
of the same clock. It is never the end of an arithmetic path, a memory read
or a wide compare, for the timing reason of section 6.3.5. A group of fewer
than four bits keeps its multiplexer, since the gate then costs about as
much clock energy as it saves. A register that loads from a port (the APB
transfer registers on apb_psel, the skid register on gz_ready) may take the
port itself as its enable term, since the port's input delay leaves more
time than a few gates do.

6.3.2 Unit gates
~~~~~~~~~~~~~~~~

Each unit gate is driven by an enable register of its unit that runs on the
free core clock. The register resets to 1, so the unit's gates are open
during rst_n and in the cycle after it. Each enable also takes the unit's
incoming start or valid signal directly, because the unit takes its input in
the cycle in which that signal is high, and the unit's outgoing pulses, so
that each of them falls after one cycle whatever the unit's state did. An
RTL assertion in each unit checks that an outgoing pulse or a beat on the
port has an open gate. The unit gates are given in the following table, with
the flip-flops that each gate clocks itself, as counted on the routed
netlist of release 2.0 (run r20).

.. table:: Unit gates

   ==========  ==========================================  ==============================================  ==============================================  ==========
   Unit        Enable register (reset 1)                   Gate enable                                     Closes                                          Flip-flops
   ==========  ==========================================  ==============================================  ==============================================  ==========
   image_proc  unit_active <= img_valid, or state not      unit_active, img_valid, fit_start,              two cycles after the state returns to idle,     532
               idle, or fit_start, or fitter_claimed       nofit_valid or img_release                      once fitter_claimed has fallen
   fitter      unit_active <= fit_start or fit_busy        fit_start, unit_active or pkt_valid             in the cycle after pkt_valid and fit_busy fall  96
   gaze_tx     port_active <= fit_valid, nofit_valid, a    port_active, fit_valid or nofit_valid           one cycle after gz_valid and the skid valid     85
               place occupied, gz_valid or the skid valid                                                  fall with every place empty
   ==========  ==========================================  ==============================================  ==============================================  ==========

The image processor's mean divider has a unit gate of its own with the
unit term, because its stages lie along the image banks' read data in the
corridor, over a millimetre from the rest of the unit (run r26).

The gate enable of the table, with the reset term that every gate carries
(section 6.3.1), is the unit term (unit_enable || !rst_n), which each unit
computes once. The unit gate keeps this enable and clocks only the registers
without a fine gate, on unit_clk. Every fine gate of the unit takes the free
core clock, and its enable is its release 2.0 enable, unchanged and with any
!rst_n term that it had, AND the unit term. The unit term is in the fine
enables so that no flip-flop sits behind two gates while each fine gate
still closes in every cycle in which the unit gate closed. Every register is
then clocked in exactly the cycles of release 2.0, and the units behave as
before cycle for cycle. The unit term enters 38 fine gates in the fitter, 13
in the image processor and 3 in the gaze port, which clocked the 11,082
flip-flops that sat behind both levels in release 2.0 (run r20).

A submodule that received unit_clk as its clock in release 2.0 has the
inputs of the following table instead, with the same names in every
submodule.

.. table:: Clock inputs of a submodule in a unit

   ===========  ==================================================================
   Input        Carries
   ===========  ==================================================================
   clk          the free core clock, for the submodule's fine gates
   unit_clk     the unit gate's clock, only where the submodule has registers
                without a fine gate
   unit_enable  the unit term, as computed in the unit
   ===========  ==================================================================

The line buffer's memory wrapper (sram_256x32) runs on the free clock, like
the wrappers of the image banks and the edge list, with its capture gate
enabled by read_taken alone. Behind the unit gate its macro clock pin would
come about 0.4 ns after its capture gate, against the rule of section 6.1
that a memory clock pin leads its capture registers. The pass issues no
line buffer access while the unit term is 0, which an RTL assertion in
image_proc checks, so the macro sees the accesses of release 2.0, and an
idle macro pin draws no energy (section 4.2).

fit_valid in gaze_tx is the fitter's pkt_valid, and nofit_valid is the
image processor's packet without a fit. fitter_claimed is set by fit_start
and cleared once fit_busy is seen. A place of gaze_tx is occupied from the
cycle in which it takes a packet to the cycle after the packet's last beat
was accepted, so a packet waiting with gz_ready low keeps the port open.

The edge list (its memory, queue, pointers and debug port) stays outside
the image processor's unit gate, on fine gates of its own without the unit
term, because the fitter reads it through a whole fit and APB debug reads
reach it while the image processor is idle. clk_core leaves the block from
the free core clock beside gaze_tx, not from the port's unit gate.

The fitter's registers change only while it is busy, so its unit term meets
the rule of section 6.3.1 directly. The image processor's term falls two
cycles after its state returns to idle, when its pass pipeline is empty. Its
mean divider's stages load in every cycle and then hold the last values of
the pass, which differ from what they would load next, but nothing reads
them without a valid bit, and those bits are all 0. The divider is the only
group that a gate stops while it would still change, and the gate only keeps
data that no valid bit qualifies. The gaze port's term falls one cycle after
its queue has emptied, when every register of its packet logic, gz_data and
gz_last included, holds the value that it would load again. Since the unit
term is in every fine enable of its unit, these arguments hold for the fine
gates as they do for the unit gate.

6.3.3 Fine gates
~~~~~~~~~~~~~~~~

The fine gates of each unit are given in the following table, with the
flip-flops behind them and the share of workload cycles in which they are
closed. The figures are from the plan's count of the release 1.1 registers
and the simulated workload, before synthesis (estimate); the routed
netlist's count stands in the run record of release 2.0.

.. table:: Fine gates by unit (plan)

   ==============  =====  ==========  ==========  ===========================================================
   Unit            Gates  Flip-flops  Off-share   Main groups
   ==============  =====  ==========  ==========  ===========================================================
   fitter          38     8,885       98%         lane stages, moment sums, solver matrix and work registers,
                                                  multiplier, divider, CORDIC, square root, ellipse results
   image_proc      19     1,720       93%         pass pipeline, window, glint list and centroids, edge list
   binner          35     1,408       94%         image sample and bin registers, memory capture, frame and
                                                  statistics registers, debug port
   smp_frontend    2      75          99%         ambient samples, side data
   smp_fifo        3      457         15%         entries (closed only while no sample is written), pointers
   apb_regs        13     1,184       99.9%       transfer, staged and committed sets, snapshots, bridges,
                                                  shadow copy
   gaze_tx         3      865         99.9%       packet places, skid register, lost count
   ==============  =====  ==========  ==========  ===========================================================

From release 2.2 the front end's second gate clocks the waiting tokens (the
waiting flag, its flags, the 16-bit count and the 5-bit count of tokens
written) in place of the side data, and the FIFO entries are 30 bits wide.

6.3.4 Registers without a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that no gate stops fall into the classes of the following
table. The project's gate count (section 7.3) fails on a flip-flop of the
routed netlist that is neither behind a gate nor in one of these classes.

.. table:: Classes of ungated registers

   ================  ==========================================================  ===============================================
   Class             Registers                                                   Reason
   ================  ==========================================================  ===============================================
   synchronizer      sync_bit and pulse_sync stages, reset synchronizers,        must see every edge of their clock
                     the FIFO's Gray pointer synchronizers
   clock switch      the clock switch and its own synchronizers                  runs on clk_hi and clk_lo ahead of the core
                                                                                 mux, with latch gates of its own
   handshake         one-bit flags of the APB crossings: request and             a gate costs about what it saves, and on the
                     acknowledge of the interrupt events; request, pending,      free pclk no gate that a reset closes can
                     done and live of the counter snapshots and debug            stop a request or its answer (sections 2.4
                     bridges; the COMMIT handshake; request, second request      and 2.4.1)
                     and CLOCK_LOW of the switch handshake
   gate enable       unit_active, port_active, the read_taken registers of the   they open the gates, so they run on the free
                     memory wrappers                                             clock
   every cycle       registers that load in every cycle or on every valid        any superset of their load is always open
                     sample (sample front end stages, flags and input
                     capture, FIFO read register, level and full flag,
                     settled calibration copy, edge detectors and MODE write
                     flags of the APB registers, apb_irq, the binner's port,
                     stage and state flags, the image processor's issue
                     phase)
   counters          the sample counters of the front end                        SAMPLES counts nearly every valid sample, so
                                                                                 their gate would nearly always be open
   ================  ==========================================================  ===============================================

From release 2.2 the gate count also accepts the spare flip-flops of
section 5.4 behind their island's shift-only gate, which is closed in
function, while the rule of section 5.4.1 holds for them. A spare in use
falls under the classes above or behind the gate of its group.

The FIFO's read register and read valid stay on the free clock, because no
enable may read the FIFO output on the path to image B's bank enables, the
thinnest setup path of release 1.1 (+0.239 ns). The front end's input
capture register loads on every valid sample and stays ungated, so that its
branch keeps the short insertion that the sample inputs' hold needs
(section 6.1).

6.3.5 Gate fanout, clock tree and enable timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate is placed at the centre of the registers that it clocks, a unit
gate too. A gate whose registers span more than 800 um (width plus height
of their box) is copied at layout for each group of them. The registers are
halved along the longer side of their box until each group spans at most
800 um or holds fewer than 32, and each copy is placed at the centre of its
group and takes the clock from the gate tap of its region. The copies share
the gate's enable and test input, so every register is clocked in the same
cycles as behind one gate. On the layout of run r27, 29 gates took 50
copies. The gate has one size, so it drives at most four flip-flops
directly, a buffer of four beside it for five to eight, and otherwise a tree
that the tree builder grows from the gate, with its first buffer beside the
gate. Each of the three units keeps a tap of its own on the core trunk,
which the branch balance delays like every other tap. The tap drives the
unit gate and a tree of the free clock to the unit's fine gates. A fine gate
outside the units, a unit gate that is copied and the mean divider's unit
gate are sinks of the gate tap of their region.

The builder balances the sinks of one net, and a gate is one sink, so the
registers behind a gate would come later than those beside it by the gate
and its tree. The core trees are therefore built from the bottom up: a net
is built once every gate among its sinks has its tree, and each of its
sinks first gets delay cells up to the latency of the deepest gate beside
it. Registers share delay cells in runs of eight by position, and a memory
clock pin is delayed to 0.1 ns before its capture gate, so that it still
leads its capture registers. The clk_smp and APB trees are built by the
builder alone, so the sample input capture keeps its short branch.

The clock stages of release 2.0 were measured on the routed layout of run
r20 at the slow corner, with the flow's extracted parasitics, propagated
clocks and the 5% late derate of the constraints, as the clock report reads
them. The latest register behind both levels in each unit, and the latest
register behind a fine gate on the free clock (a capture register of image
A's bank 1), give the stage delays of the following table in FULL. In LOW
the stage from clk_lo to the core clock root takes 0.782 ns, and every other
stage is the same.

.. table:: Clock stages of the latest registers, release 2.0 (ns, run r20, slow corner, FULL)

   =================================  ==========  ======  =======  ==========
   Stage                              image_proc  fitter  gaze_tx  Free clock
   =================================  ==========  ======  =======  ==========
   clk_hi to the core clock root      0.733       0.733   0.733    0.733
   core clock root to the tap output  0.700       0.570   0.628    0.911
   delay cells in front of the tap    0.000       0.362   0.674    1.664
   unit gate                          0.214       0.216   0.207    .
   unit tree to the fine gate         0.861       0.608   0.481    .
   delay cells in the unit tree       0.258       0.247   0.335    .
   fine gate                          0.329       0.333   0.328    0.176
   leaf tree to the register          0.485       0.691   0.315    0.406
   register                           3.580       3.760   3.701    3.890
   =================================  ==========  ======  =======  ==========

The core clock root is the output of the core test mux, behind the input
test mux, the switch's gate and its OR. The tap stage holds the root and
branch buffers of the trunk, the tap buffer and their wire. From the unit
gate to a fine gate the image processor's unit tree has four buffer stages
(a drive buffer, two levels and the gate's leaf), and those of the fitter
and the gaze port have three. Every fine gate in the units drives the
builder's tree through a 16-size inverter and takes 0.32 to 0.37 ns, while a
gate that drives a buffer of eight, as the binner's capture gates do, takes
0.17 to 0.27 ns. Delay cells make up 0.26 to
1.66 ns of these paths. Without them, the deepest branch of release 2.0 ends
at 3.448 ns in FULL and 3.497 ns in LOW, on the image processor's glint list
behind its unit gate and u_centroid_gate.

The one-level budget of that branch is given in the following table. With
its unit gate taken off and the trees of release 2.0 kept, the branch would
end at 3.234 ns in FULL and 3.283 ns in LOW (estimate from the r20
stages). Then 954 sinks of the image processor would lie over 3.0 ns in
FULL, and in LOW 1,122 of the image processor and 243 of the fitter's
lane 0, whose deepest branch would end at 3.013 ns. The budget therefore
also shortens two trees. The tree from a tap to its unit's fine gates
carries only those gates (13 in the image processor, 38 in the fitter), so
it is given three buffer stages, which took 0.608 to 0.646 ns in the
fitter's unit tree. The leaf tree of a gate is given four stages, one fewer
than those of u_centroid_gate and the fitter's lane stage gates, whose
builder stages took 0.14 to 0.18 ns each. The same stage budgets hold on
every branch of the units, since no other unit's trunk stage is longer than
the image processor's 0.700 ns.

.. table:: One-level insertion budget of the deepest branch (ns, slow corner)

   =================================  =========  =====  =====  ===================================
   Stage                              r20, FULL  FULL   LOW    Source
   =================================  =========  =====  =====  ===================================
   clock pin to the core clock root   0.733      0.733  0.782  r20
   core clock root to the tap output  0.700      0.700  0.700  r20
   unit gate                          0.214      .      .      taken off
   tap to the fine gate               0.851      0.650  0.650  estimate, three buffer stages
   fine gate                          0.326      0.330  0.330  r20
   leaf tree to the register          0.624      0.500  0.500  estimate, four stages
   delay cells                        0.000      0.000  0.000  none on the deepest branch
   latest register                    3.448      2.913  2.962  limit 3.0
   earliest register allowed          .          2.313  2.362  skew limit 0.6
   =================================  =========  =====  =====  ===================================

The budget leaves 0.087 ns in FULL and 0.038 ns in LOW. Every other branch
gets delay cells up to within 0.6 ns of the deepest. Without delay cells the
earliest core sink of release 2.0 ends at 1.551 ns in FULL (run r20), so the
shallowest branches still need about 0.8 ns of them. The budget is a plan
figure, and the clock report of the first one-level layout measures it.

The stage figures use the flow's extracted parasitics, as the clock report
does, and reproduce its 3.890 ns in FULL and 3.939 ns in LOW. Read with
sign-off's slow-corner parasitics, the same layout puts its latest register
at 4.059 ns and the end of its deepest branch without delay cells at
3.898 ns in FULL, or 3.675 ns with one level, mostly because the wire of the
trunk and of the unit trees is slower (run r20's layout). The budget does
not cover that difference.

A gate's latch samples its enable before the rising edge at the gate. With
one level a fine gate of a unit sits on the free clock, one gate and at
least part of a unit tree earlier than in release 2.0, so its enable has
less time. The time left is worked out in the following table for an enable
launched by a register at the full insertion of 3.0 ns and captured by a
fine gate at the arrival of the earliest unit tap, the image processor's,
which is the worst case.

.. table:: Enable timing at a fine gate (ns, slow corner, FULL)

   ==========================================  =======  =============================================
   Item                                        Time     Source
   ==========================================  =======  =============================================
   clock period                                7.8125   constraints
   setup uncertainty                           -0.2344  constraints
   gate clock pin, early arrival at the tap    +1.297   r20
   common path pessimism (trunk root)          +0.085   r20
   latch setup of sg13g2_slgcp_1               -0.520   r20, least-slack unit gate path (fine: 0.373)
   launching register, late insertion          -3.000   limit of section 6.1
   clock to output of sg13g2_sdfrbpq_1         -0.305   r20
   time left from the output to the gate       5.135    estimate
   ==========================================  =======  =============================================

In release 2.0 the enable path with the least slack at a fine gate took
4.14 ns from its register's output to the gate, with +1.708 ns of slack
behind the unit tree (the fitter's reset into a lane stage gate through
twelve repair buffers, run r20). In LOW the
same count leaves 27.9 ns. Hold at the latch gains what setup loses.

The unit term is a function of unit_active (port_active in the gaze port),
the unit's incoming start or valid signal and its outgoing pulses, all of
them register outputs, and it fans out to every fine gate of its unit. From
the output of those registers, through the OR of its terms, the fanout and
the AND with each fine enable, it must reach every fine gate within 5.1 ns
in FULL at the slow corner. The flow's repair may copy the unit term per
region as the fanout calls for. A copy is the same function of the same
registers, so it changes no cycle. Sign-off times every enable, copies
included, as a setup and hold check at the gate's latch. On the thinnest
paths of release 1.1 the enables are exact register bits or state decodes:
the lane stages (+0.336 ns to e_term3 and unit3_hold) load on their stage
bit, the solver's addend_reg (+0.337 ns) on one state, so both lose their
hold multiplexer and one cell of the path. The unit terms take registers of
the neighbouring unit (img_valid from the binner, fit_start from the image
processor, the packet valids from the fitter and the image processor), so
each unit's enable register and unit gate are placed where those signals
arrive.

A gate and its latch switch in every cycle of the clock at their clock pin.
In release 2.0 a fine gate of a unit sat behind the unit gate and cost
nothing while the unit was idle. With one level the 54 fine gates of the
units and the tree cells that carry the free clock to them switch in every
cycle, whatever the unit does. Their cost is estimated from the r20 power
tables at the typical corner in the following table. A gate on the free
clock whose enable is almost never high draws 1.898 uW at 128 MHz (14.8 fJ a
cycle, the median of seven such gates in run r20), and each fine gate adds
that in the cycles in which its unit gate was closed. A tree cell that feeds
fine gates adds its r20 power scaled up from the unit's clock duty to every
cycle. The duties are 0.312 for the fitter, 0.199 for the image processor
and 0.0002 for the gaze port in the workload, and 0.456, 0.599 and 0.0006
in the low run. The upper levels of the unit trees, which also feed
registers, are counted whole, as if the fine gates had a copy of them.

.. table:: Power added by one level (mW, estimate from run r20, typical corner)

   ========================================  =====  ==============  =============
   Part                                      Cells  Workload, FULL  Low run, LOW
   ========================================  =====  ==============  =============
   fine gates' clock pins and latches        54     0.075           0.014
   tree cells that feed fine gates only      82     0.499           0.090
   upper tree levels shared with registers   21     0.718           0.127
   total                                     .      1.292           0.231
   release 2.0 (run r20)                     .      15.979          7.095
   release 2.1, estimate                     .      17.271          7.326
   ========================================  =====  ==============  =============

Both stay within the targets of section 6.4, by 0.33 mW in FULL and
0.47 mW in LOW. Without the shared levels the added power is 0.57 mW in FULL
and 0.10 mW in LOW. The 240 Hz frame, whose units are idle in over 95% of
its cycles, gains 1.66 mW by the same method, for 13.4 mW against release
2.0's 11.8 mW (estimate).

6.3.6 Mode changes, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate of the core domain sits behind the core clock switch. While the
switch changes source, the core clock stays low for up to 97.7 ns, the
latches are open, and their enables come from registers that see no edge.
The first pulse after the switch is a whole pulse, so a gate that closes
across a switch passes no runt. The enables are unchanged by the mode, so
FULL and LOW gate the same cycles.

rst_n alone sets the unit enable registers to 1 and resets the other
registers asynchronously, whatever their gates do. The fine gates of a unit
see clk directly, and both factors of their enables are 1 while rst_n is
low wherever the fine enable has a reset term, because each fine enable
keeps the reset term of its registers (section 6.3.1) and the unit term
holds !rst_n. rst_n therefore opens the unit gates and every fine gate whose
registers have a reset. A fine gate whose registers have no reset keeps its
release 2.0 enable without the term and stays closed through rst_n, as it
did in release 2.0, since its registers hold data that a reset valid bit
qualifies. presetn
alone resets the transfer registers of apb_regs asynchronously, so the
enables of its transfer and write gates may fall at any moment. A pulse cut
by that reaches only registers whose multiplexer holds them, except the
register being written, whose value specification section 2.4 already leaves
open. The committed set's gate takes only registers with the power-up-only
reset, so neither reset alone moves it.

In shift every gate is open through its test input, the unit gates and the
fine gates alike, and no flip-flop's clock passes a second gate. In capture
the gates follow their enables, which come from scan flip-flops loaded by
the shift, so a closed gate holds its registers through the capture cycle as
the patterns expect.

Capture with gates closed is not timed in any mode, as the scan
flip-flops' scan enable is not: scan_en is held at 1 in shift and at 0 in
the functional modes, and it settles for a whole scan_clk period of 40 ns
before a capture edge.

The unit term stays 1 until the last result of its unit has been taken. It
is 1 in the cycle of the fitter's pkt_valid and of the image processor's
fit_start, nofit_valid and img_release, because those pulses are its terms,
so gaze_tx, the fitter and the binner see each pulse fall, and the unit
gate and every fine gate of the unit are open in that cycle. The done
pulses of the divider, CORDIC, square root and ellipse stage are in their
gates' enables, and an assertion in each checks that a done pulse lasts one
cycle.

6.4 Power targets
-----------------

The power targets of release 2.1 are given in the following table, at the
typical corner with the activity of the testbench runs, beside the figures
of release 2.0. They allow the one-level release about 10% above release
2.0. A 240 Hz frame in FULL lasts 533,333 core cycles with under 25,000 of
processing, so its power is estimated from the measured figures by the
method of run r17. It is reported beside release 2.0's figure without a
target, because it is an estimate and no sign-off run measures it. The
one-level gates cost most in that frame, where the units are idle, and
section 6.3.5 estimates the rise.

.. table:: Power targets

   ===============================  ===============  ===========================
   Figure                           Target           Release 2.0
   ===============================  ===============  ===========================
   workload in FULL                 at most 17.6 mW  15.98 mW (r20)
   low run in LOW                   at most 7.8 mW   7.09 mW (r20)
   240 Hz frame in FULL             none             11.8 mW (r20, estimate)
   ===============================  ===============  ===========================

The sign-off configuration keeps its goal of 60 mW for the workload. The
LOW figure comes from the sign-off power step on the low run (make
power-low). Section 6.3.5 estimates what the one-level gates add.

7 Verification plan
===================

7.1 Testbench runs
------------------

The top-level testbench drives the sample port, APB and gz_ready from the
reference model's scenes and checks every packet against the model's, bit
for bit. In every run it also checks, once traffic has stopped, that
SAMPLES = AMBIENT + OUTSIDE + DISCARDED + HITS, that every frame start has
produced one packet unless a reset or a stall longer than a frame came in
between, and that no flag is set that the model does not set. Assertions
in the RTL check the rules of section 4.2 at the pins of every macro and
the product requests of the ellipse stage (section 3.5). The runs are
listed in the following table, with the cases of the design review
(*Cabourg-ET design review*) that each covers.

.. table:: Testbench runs

   ==================  ===============================================  ========================================================================  ==============
   Run                 Stimulus                                         Checks                                                                    Covers
   ==================  ===============================================  ========================================================================  ==============
   workload            FULL, 40 MS/s, sustained frames with a pupil     packets, throughput and latency figures; its activity gives the power     R9
                       and glints, every frame fitted
   low                 the same in LOW at 10 MS/s                       packets and figures on clk_lo                                             R9
   clock_switch (x2)   five FULL-LOW-FULL round trips at random         every clk_core high and low phase at least 3.906 ns; losses only in       R1, R3, R4,
                       points over frames of about 12,000 cycles,       frames flagged SWITCH; a reversed request waits for the switch in         C1
                       within 100,000 core cycles; 40 MS/s to the       progress; two seeds
                       end of each switched frame; reversed requests
   rate_overflow       40 MS/s left on in LOW                           every overflowed frame flagged DROPPED; the frames around it keep         R4
                                                                        their packets; a waiting frame token keeps the next frame start
   reset_core          rst_n alone in mid-traffic, in FULL at random    clk_core pulse widths; switch to CLK_LO; clearing and CORE_READY;         R5, R6, R7,
                       phases; an access in the first cycle after       FIRST; apb_pslverr during reset; calibration in use after odd and even    C3
                       release                                          numbers of writes; COMMIT against frame starts
   reset_apb           presetn alone in mid-traffic in FULL, twice,     no switch and no dropped frame; staged and committed sets kept, so the    R6, R7,
                       with a set staged and not committed; presetn in  set in use changes only with COMMIT; IRQ and DEBUG registers and COMMIT   C3
                       each phase of the COMMIT handshake (hold         at reset values; a cut COMMIT goes on and takes the staged set; after
                       requested, acknowledged, copy reloading, after   release, staged writes and COMMIT wait until its handshake has ended
                       the write), followed in the first cycle after    (section 2.4), and reads do not wait
                       release by a COMMIT or by a read and a staged
                       write
   overscan            trajectory on which the image covers 90% of      outside count; no bin saturated by off-image samples; sample balance      R2
                       a sinusoidal sweep
   short_frames        frames of about 12,000 cycles                    no sample lost; only FITTER_BUSY and NO_FIT flags                         R3
   back_pressure       gz_ready stalls, one shorter and one longer      one packet per frame start under the shorter stall; lost count in LOST    R11
                       than a frame                                     and in the next packet's lost field
   edge_cases          blink, line, fewer than five inliers, pivot      NO_FIT by each rule; EDGE_OVERFLOW; GLINT_OVERFLOW; SATURATED; the        C2, C4
                       limit, no real ellipse, more than 512 edge       latency of a frame with 512 edge points
                       points, more than eight glints, 1023 hits
   apb_debug           register accesses, FREEZE and the debug window   reset values, access types, unmapped addresses, W1C and interrupts,       C3
                                                                        wait states and errors, debug reads, COMMIT
   ==================  ===============================================  ========================================================================  ==============

7.2 Figures
-----------

Every run that carries full-rate frames prints the figures of the following
table, and every run that sends packets prints result_latency_cycles. The
limits bound the worst value over every run.

.. table:: Testbench figures

   ======================  ====================================================  ============
   Figure                  Definition                                            Limit
   ======================  ====================================================  ============
   cycles_per_sample       section 3.7, in FULL and in LOW, two decimals         3.2
   result_latency_cycles   core cycles from a frame's end to its packet's        40,000
                           first beat with gz_ready high
   fifo_high_water         FIFO_HIGH_WATER at the end of the run                 13, without
                                                                                 overflow
   ======================  ====================================================  ============

7.3 Other runs
--------------

The sign-off command runs the testbench on the synthesized and the final
netlists from random and all-ones starts of every flip-flop and memory
(R5), measures line and branch coverage, and plants mutants,
each of which a run must catch. A surviving mutant is answered with a
better test.

The project's own scripts cover the rest, as follows:

* a scan shift simulation through each of the 16 chains (R13);
* a short four-state simulation in which no control output (gz_valid,
  gz_last, smp_ir_gate, apb_pready, apb_pslverr, apb_irq) is unknown after
  reset;
* a clock report with the insertion and skew of the core tree in full and
  low and of the clk_smp tree, and the arrival of clk_core at its pin against
  the gaze registers' mean arrival in each mode (R8), on parasitics
  extracted from the final layout with the technology LEF's via resistances
  and scaled per corner as sign-off scales them;
* a check of the placed design and the flow's settings against the
  floorplan and scan targets: utilization, aspect ratio, halos and
  keep-outs, pin sides, macro orientations, chains and lockup latches, and
  routing layers (R14);
* the cell count of synthesis against the planned 105,000 (R10);
* a gate count of the routed netlist, which traces every flip-flop's clock
  back to the clock roots, counts the flip-flops behind fine gates and unit
  gates by unit, and fails on a flip-flop behind two gates or an ungated
  flip-flop outside the classes of section 6.3.4;
* the power of the workload in FULL and of the low run in LOW from the
  sign-off power step, against the targets of section 6.4;
* the gating testbench's seven runs on the RTL and on both netlists;
* the core endpoints of the placed design whose data part exceeds 7.0 ns at
  the slow corner.

RTL assertions check the rules of the clock gating in every testbench run:
a done pulse of the divider, CORDIC, square root and ellipse stage lasts
one cycle, and an outgoing pulse of a unit (fit_start, nofit_valid,
img_release, pkt_valid) or a beat on the gaze port has an open unit gate.
The locked testbench has no run aimed at a gating case, so a second
testbench beside it (tb/gating) covers the cases of design review G11: the
last beat of a packet held by gz_ready, every NO_FIT exit, debug reads while
the units are idle, rst_n alone and presetn alone while the gates are closed
with an access in the first cycle after each, and FULL/LOW switches around
frame and fit starts. Sign-off simulates it in its coverage and mutants
checks, and the project's script runs it on the RTL and both netlists.

Placed and routed timing in full and low checks the hold of the sample
inputs (R12) and the memory margins of section 4.1.

The change of release 2.2 (section 2.4.1) is checked by RTL assertions in
each of the four instances, which are disabled while their reset is
asserted:

* done rises only when live was set at the edge before;
* request rises only at an edge before which apb_rst_n was high and the
  synchronized acknowledge low, which a request raised at the edge where
  presetn falls still meets. The assertion must be seen to fail once on a
  copy with taken = start.

The reset testbench (tb/reset) carries the runs of the change, on the RTL
and on the synthesized and final netlists. They cut a debug read of
each space and a counter snapshot with presetn in each phase of the
handshake, with the core clock stopped by a switch among them, and check
that the next read of the same kind returns its own data within the
limits of the interface (section 3.3) and that the counter registers match
the model once the cut snapshot lands. They also cover rst_n while a cut
request is in flight, CORE_READY falling while a read waits behind a cut
request, a second presetn while a read waits, an access in the first pclk
cycle after release, apb_psel held high through presetn, an edge-list
read on a busy list, a bin read cut with an image held and FREEZE set,
followed by the next two packets against the model, and clk_smp stopped
with a cut SAMPLES snapshot outstanding and restarted before the next
SAMPLES read. A case that the testbench cannot carry is listed as not run,
with its reason, in its own document (*Cabourg-ET reset testbench*).

The partial load of case B6 happens between clock edges, which a
zero-delay simulation cannot show. A script on the synthesized and final
netlists (scripts/load_enable_resets.py) therefore traces the D-side
enable cone and the clock-gate enable cone of every snapshot and bridge
read data register, and fails if a flip-flop in either cone is reset by
apb_rst_n. It must fail on the netlists of release 2.1.

The spare cells of section 5.4 are checked on the placed layout:

* the floorplan check counts the islands and their cells by name, their
  fixed and dont_touch status, at most 8 loads per tie cell, and every
  register within 320 um of an island, and must be seen to fail on a
  database with one island removed;
* the gate count and the chain check treat a spare flip-flop as spare only
  by the rule of section 5.4.1, and must be seen to fail on a database in
  which one spare's CLK is moved to a leaf without being restitched;
* the layout goes through CI and sign-off's early run before its flow is
  fixed, and the record gives what each check (timing, equivalence,
  crossings and antennas) reports for the spare cells. A sign-off item that
  the spares need is allowed with its written reason, and nothing else is
  weakened.

A later fix on the spares is made by the rules of section 5.4.2, and its
database is signed off like any layout, with shift hold and the gate count
among its checks.

8 Sign-off
==========

The block is signed off as one level, cabourg_et, configured by
signoff/cabourg_et.toml, which includes the limits of this specification
from signoff/cabourg_et.limits.toml. It is timed in three modes on one
netlist and one layout: full, low and shift (section 2.2). Every mode is
timed at the slow corner (1.08 V, 125 C, maximum RC) and the fast corner
(1.32 V, minimum RC; -40 C for the cells and -55 C for the macros, the
kit's nearest view) with parasitics extracted from the final layout and a
derate of 5%, early and late, on cells and nets. The limits are given in
the following table.

.. table:: Sign-off limits

   ======================================  ==============================================================
   Limit                                   Value
   ======================================  ==============================================================
   clk_hi, core in full                    7.8125 ns; uncertainty 0.2344 ns setup, 0.05 ns hold
   clk_lo, core in low                     31.25 ns; 0.9375 ns setup, 0.05 ns hold
   clk_smp                                 25.0 ns; 0.75 ns setup, 0.05 ns hold
   pclk                                    20.0 ns; 0.6 ns setup, 0.05 ns hold
   scan_clk, shift                         40.0 ns; 1.2 ns setup, 0.05 ns hold
   sample port, at the clk_smp pin         input 1.0 ns min and 11.0 ns max; output 11.0 ns max
   gaze port                               65% of the core period in and out
   APB                                     9.0 ns in and out
   other ports, and every port in shift    50% of the period
   port drive and load                     sg13g2_buf_4, 20 fF
   core tree                               insertion 3.0 ns, skew 0.6 ns, in full and in low
   clk_smp tree                            insertion 2.7 ns, skew 0.5 ns
   clock-pin slew                          150 ps
   utilization and shape                   62% at the start, rectangular, aspect ratio at most 1.6
   outline                                 under 7 mm2; die area at most 6,400,000 um2 after the RTL freeze
   routing                                 signals Metal2 to Metal5; grid up to TopMetal2
   static IR drop                          3% on each supply net
   cycles_per_sample                       at most 3.2 over every run
   result_latency_cycles                   at most 40,000 over every run
   cells                                   ceiling 210,000; planned 105,000
   ======================================  ==============================================================

The cell ceiling is twice the planned size, because the count of the
requirements is an estimate that synthesis settings alone can move by half.
The planned size is held by the project's own count against 105,000.

The die-area goal is the outline that 62% starting utilization gives the
frozen netlist and its 14 memories (6.31 mm2), with room for a few repair
cells.

The sign-off command checks the testbench on RTL and netlists, coverage and
mutants; equivalence of the netlists and the RTL; clock-domain crossings;
setup, hold and pulse width in every mode and corner; port budgets, clock
trees, slew, capacitance and fanout; placement, routing, antennas, the power
grid and static IR drop; and DRC and LVS with the kit's decks, with no
waiver. The project's own scripts of section 7.3 cover what the command
does not measure: the scan shift, the four-state reset check, the insertion
and skew of each tree per mode, the clk_core arrival, and the floorplan and
scan targets. A limit that is not yet met stands in signoff/pending with its
figure and cause until it is.

Scan is full: every flip-flop is a scan flip-flop on one of 16 balanced
chains, the memories' capture registers included, except the two
falling-edge flip-flops of the clock switch (hi_copy and lo_copy). They stay
off the chains because scan_en changes on the falling edge of scan_clk on
which they capture. In test mode scan_clk still clocks them, and the core
clock's test mux bypasses the switch that they control. From release 2.2
the spare flip-flops of section 5.4 are on the chains too, clocked through
their islands' shift-only gates, and a fix keeps every spare that it uses
on a chain of its new clock tree.

8.1 RTL freeze
--------------

The RTL is frozen at commit 963583e, after the first whole sign-off runs on
a routed layout. The same RTL was frozen as 8dc074f in an earlier history of
this repository, whose commits were not kept; run r11 rebuilt the layout of
runs r08 to r10 from it byte for byte. Over the twelve testbench runs its coverage was 98.1% of
lines and 97.5% of branches in the first whole sign-off (run r06), against a
bar of 90%. A later change of the RTL needs a reason
from a sign-off report, a review case or a failing test, written in its
commit message.

Until release 1.0 later commits added assertions to the RTL and nothing
else. Synthesis does not read them, and the netlist of that RTL was
identical, byte for byte, to that of 963583e (one synthesis of each, MD5
92780216a1e77b64a4b11bb2c5b4608a), so the layout of run r11 stood for it.
Release 1.1 changed the RTL by a functional ECO on that layout, with its
patches kept apart from the frozen RTL. Release 2.0 is a new RTL release:
it folds those patches in and adds the clock gating of section 6.3 for
requirement 6, on the grounds of the power breakdown of run r17, and it is
synthesized and laid out anew on the footprint of release 1.1. Release 2.2
is likewise synthesized and laid out anew, three rows taller than release
2.1 with the same ports in the same order, from RTL that holds the request change of section 2.4.1 (design
review cases B1 and B6), the frame tokens, start samples and threshold
sets of sections 3.1 to 3.3 and the switch handshake and request of
section 2.3 (design review cases F1 to F5), with a unit gate of its own for
the mean divider (section 6.3.2).
