.. ===========================================================================
.. design_review.rst   Design review cases and their fixes
.. ===========================================================================

========================
Cabourg-ET design review
========================

The block plan was reviewed before design by working concrete cases through
it: area and pins against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
case below failed on the plan as first written, and its fix now stands in
the specification (*Cabourg-ET block specification*) and the interface
(*Cabourg-ET interface*). Cases C5 and C6 came from later work, a reading of
the calibration crossing and the first layout, and changed the architecture,
so they were worked through in the same way. Section 2 holds the review of
the reset change of release 1.1, and section 3 that of the clock gating of
release 2.0.

1 Cases
=======

Severity is S (serious) or M (minor). The cases are listed in the following
table, with the testbench run or the layout and timing run that covers each.
Run names are those of the specification, section 7.

.. list-table:: Review cases
   :header-rows: 1
   :widths: 5 38 4 35 18

   * - Case
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Covered by
   * - R1
     - At a switch from LOW to FULL the clk_lo gate's latch held its enable
       until the clk_lo falling edge, 15.6 ns after the enable fell, while
       the clk_hi side opened two clk_hi cycles after seeing it low. CORE was
       low for as little as 0.4 ns in about half of those switches.
     - S
     - Each enable is copied on the falling edge of its own clock, after its
       gate has closed, and the other side waits for that copy to be seen
       low (specification 2.3).
     - clock_switch: every clk_core high and low phase at least 3.906 ns
   * - R2
     - Samples off the image were clamped to edge bins. With the image at
       90% of a sinusoidal sweep, bin (95, 0) took about 3,400 samples a
       frame and saturated, and about 9,700 accepted samples a frame landed
       in no bin.
     - S
     - Off-image samples are not accepted and are counted in OUTSIDE
       (specification 3.1).
     - overscan
   * - R3
     - The image was held until the fit ended (24,000 to 28,000 cycles), so
       short frames were dropped without any clock switch, and the switch
       test held almost no frame that no switch touched.
     - S
     - The image is released when its pass ends (at most 10,000 cycles). A
       frame that finds the edge list in use gets FITTER_BUSY and NO_FIT and
       loses no sample (specification 3.4).
     - short_frames, clock_switch
   * - R4
     - After a switch from FULL to LOW the source finished its frame at
       40 MS/s against a drain of one entry per 93.75 ns. The FIFO filled in
       0.5 us, and the next frame start was refused in about 73% of cases,
       merging an untouched frame into the dropped one.
     - S
     - The switch toggle reaches clk_smp and the front end stops writing the
       frame in progress. Any other overflow drops and flags its frame, and a
       refused frame token waits in the front end (specification 3.1,
       3.2.1).
     - clock_switch, rate_overflow
   * - R5
     - Memories start at random values or all ones in gate-level runs, so
       every bin read as saturated and the first two packets carried a wrong
       fit with no flag.
     - S
     - After rst_n the binner clears both images (512 cycles) before taking
       samples and flags the first frame FIRST. Every released image is read
       and cleared (specification 2.4, 3.4).
     - gate-level runs from random and all-ones starts; reset_core
   * - R6
     - rst_n drove the clock switch directly. Asserted in FULL it enabled
       CLK_LO while CLK_HI's gate still passed a pulse (1.1 ns low pulse).
       Released with MODE at FULL, it started a switch to a CLK_HI that the
       chip may have stopped, and the core clock stopped for good.
     - S
     - The switch is reset only at power-up. rst_n alone is a CLK_LO request
       through the handshake, and MODE is reset by rst_n, not presetn
       (specification 2.4).
     - reset_core with the pulse check; reset_apb: no switch, no drop
   * - R7
     - A shadow copy counted by toggles left the sample domain on reset
       values after an even number of writes, while APB read back the
       programmed ones.
     - S
     - Shadows are copied at every frame start. A handshake only holds a copy
       off while a change is crossing (interface 3.1).
     - reset_core, reset_apb: odd and even numbers of writes
   * - R8
     - clk_core was taken at the tree root, 2.4 to 3.0 ns ahead of the gaze
       registers. The data trailed clk_core by 1.2 to 2.2 ns more than the
       budget assumed, and the display side kept under 4 ns of its 5.1 ns.
     - S
     - clk_core leaves from a leaf beside gaze_tx, balanced with the gaze
       registers (specification 6.1).
     - clock report: clk_core pin arrival against the gaze registers, per mode
   * - R9
     - The latency goal read one run only, while a full edge list is the
       likely worst case. Cycles per binned sample read 3.23 on a correct
       design, because ambient samples are not binned.
     - S
     - The goals bound the worst value over every run. cycles_per_sample
       counts every sample taken in, in FULL and LOW, with the FIFO
       high-water mark beside it (specification 3.7, 7.2).
     - workload, low, edge_cases; sign-off goals
   * - R10
     - The sign-off cell ceiling of 210,000, read as the planned size, lets
       the size check accept 315,000 cells.
     - S
     - No change. The count of the requirements is an estimate that
       synthesis settings move by half, and 210,000 is a ceiling at twice the
       planned size. The planned 105,000 is held by the project's own count
       (specification 8).
     - cell count of synthesis against 105,000
   * - R11
     - With gz_ready low for three frames, packets had nowhere to wait.
     - S
     - One packet per frame start holds while each stall is shorter than a
       frame. Each packet carries the packets lost since the one before it
       (interface 2).
     - back_pressure; lost_count of the frame testbench, with 2, 9 and 17
       packets lost
   * - R12
     - With the sample inputs timed at the clk_smp pin and 1 ns of minimum
       input delay, a 2.7 ns tree leaves about -1.3 ns of hold on each of 75
       inputs at the slow corner.
     - M
     - The clk_smp tree is aimed at 1.3 ns with the front end at the west
       pins, and delay cells repair the rest (specification 6.1).
     - routed timing in full and low
   * - R13
     - Inferred clock gates mapped to sg13g2_lgcp_1, which has no test
       input, so flip-flops behind a closed gate would not shift. The scan
       gate sg13g2_slgcp_1 exists in one size and passes 150 ps of slew at
       about 34 fF.
     - M
     - sg13g2_slgcp_1 with its test input on scan_en; at most five flip-flops
       per gate, or a buffer after it (specification 6.1).
     - scan shift simulation; sign-off clock slew
   * - R14
     - Figures of the plan were wrong: east pins, core width for a row of
       banks with halos, distance to the farthest sink, macro clock-to-output
       and hold, the rails' direction against Metal5, the image pass time,
       the accumulator widths and the oscillators' duty cycle.
     - M
     - Corrected and derived in the specification (sections 2.3, 3.5.1, 3.7,
       4.1, 5 and 6).
     - floorplan and scan target check; routed timing
   * - C1
     - Reversing a clock request during a switch enabled both halves of the
       clock switch.
     - S
     - A single applied-request register holds during a switch; the latest
       request is applied after it (specification 2.3).
     - clock_switch with reversed requests
   * - C2
     - A blink or a degenerate edge gave a meaningless ellipse with no flag.
     - S
     - NO_FIT for fewer than five inliers, a pivot at or below the limit, or
       a conic that is not a real ellipse (specification 3.5).
     - edge_cases
   * - C3
     - A frame start between two calibration writes used a mixed set.
     - S
     - Staged registers and COMMIT; a frame uses the whole old or the whole
       new set (interface 3.1).
     - reset_core and apb_debug: COMMIT against frame starts; reset_apb:
       presetn across COMMIT, staged writes after it
   * - C4
     - More than 512 edge points had no defined behaviour.
     - M
     - The list keeps the first 512 and sets EDGE_OVERFLOW with NO_FIT
       (specification 3.4).
     - edge_cases
   * - C5
     - A COMMIT acknowledged between a frame start at the sample pins and
       that frame's token in the core gave the frame the old mapping with
       the new thresholds.
     - M
     - The sample domain copies the whole committed set, thresholds
       included, at a frame start, and the binner takes the thresholds
       with that frame's token (interface 3.1, specification 3.3). From
       release 2.2 the copy waits until the binner has loaded the
       thresholds of every earlier frame (case F4).
     - reset_core and apb_debug: COMMIT against frame starts
   * - C6
     - The six banks of an image span about 2.4 mm of their channel, so the
       loop from a capture register through a six-bank select and adder
       back to a bank's data input failed by 0.956 ns after the clock tree
       (run r03).
     - S
     - Each bank has its own saturating update beside its pins, with the
       half chosen by the write mask, so the loop holds no select and no
       long wire (specification 3.3.1).
     - binner assertions and every bench run; routed timing

2 Release 1.1: presetn alone
============================

Release 1.0 reset the calibration sets and the whole COMMIT handshake with
presetn. Cases P1 and P2 show the two faults that this gave, each tripping
an RTL assertion of the specification's rule in a testbench run on the
release 1.0 RTL. The proposed change (a power-up reset for the calibration
sets and the handshake, specification 2.4) was then reviewed before its RTL
was written, twice, each time by a reviewer who had no part in it and got
only the requirements, the specification and the proposed change. The
first review worked through the change as first proposed (cases A1 to A4),
the second through the change with those fixes (cases B1 to B6). The
cases are listed in the following table.

.. list-table:: Review cases of release 1.1
   :header-rows: 1
   :widths: 5 38 4 35 18

   * - Case
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Covered by
   * - P1
     - presetn reset the committed set at a moment unrelated to clk_smp,
       while the settled copy loaded it at every clk_smp edge outside a
       hold, so a frame could take a mix of old and reset bits.
     - S
     - The calibration sets and the handshake are reset only at power-up
       (specification 2.4).
     - config_shadow assertion; make eco-faults (traffic part of reset_apb
       fails on 1.0)
   * - P2
     - A presetn pulse of 1 to 3 ns just after the sample domain
       acknowledged a hold left the acknowledge standing at release, and a
       COMMIT in the first pclk cycle after it loaded the committed set
       while the settled copy was loading.
     - S
     - presetn alone resets neither side of the hold handshake
       (specification 2.4).
     - apb_regs assertion; make eco-faults (window 8 of reset_apb fails on
       1.0)
   * - A1
     - A COMMIT cut by presetn could not be cancelled: rst_n after the cut
       kept every transfer waiting for as long as rst_n was low (262 wait
       states), a stopped clk_smp blocked the bus for good, and a 2 ns
       rst_n pulse let a stale acknowledge load the committed set 20 ns
       before the settled copy took it.
     - S
     - CORE_READY seen low cancels the handshake whatever the APB access;
       only writes of the staged set and COMMIT wait for it; a COMMIT needs
       clk_smp; both resets last at least 100 ns (specification 2.4).
     - reset_core: rst_n cancels a COMMIT in COMMIT_WAIT and one in its
       hold before the acknowledge (pslverr, set in use unchanged) and
       lets one after the acknowledge complete (testbench notes,
       section 9.3). Not run: rst_n after a COMMIT cut by presetn, and a
       stopped clk_smp
   * - A2
     - The handshake started from the combinational access start, which
       presetn does not hold, so a COMMIT set up while the APB logic was
       still in reset ran a handshake of its own and then another (22 wait
       states), and psel held through presetn loaded the committed set
       during the reset.
     - S
     - The handshake starts from the registered access (op), which presetn
       clears.
     - reset_apb: a COMMIT first after the second traffic presetn and in
       windows 5 to 10, within the wait-state limit
   * - A3
     - rst_n cleared the synchronized CORE_READY without a clock, and it
       cancelled the load of the committed set, so rst_n falling in the
       setup window of that pclk edge could leave a set that is neither
       old nor new.
     - S
     - The CORE_READY synchronizer is reset only at power-up, so rst_n
       reaches the handshake and the transfer logic at a pclk edge.
     - by reasoning (zero-delay simulation cannot show a setup window)
   * - A4
     - The STATUS synchronizers were reset by presetn, so the first read
       after presetn showed CLOCK_LOW 0 and SWITCHING 1 on CLK_LO, or a
       finished switch while one was running.
     - M
     - CLOCK_LOW, SWITCHING and FROZEN synchronizers are reset only at
       power-up. From release 2.2 CLOCK_LOW and SWITCHING come from the
       switch handshake, which is reset only at power-up too
       (specification 2.4).
     - apb_debug: STATUS is the first read after presetn in LOW and must
       read 0x5. Copies of the fix with all three synchronizers, or the
       CLOCK_LOW one alone, reset by presetn fail it (0x6). SWITCHING and
       FROZEN are 0 there, as after reset, so a change of either alone
       passes (testbench notes, section 9.6)
   * - B1
     - A debug read that presetn cut during a core clock stop left its
       request with the core side, and the next debug read took its late
       acknowledge and returned bin 0 for bin 7 without error (26 of 601
       phases).
     - S
     - None in 1.1: the fault is older than the change, which leaves the
       debug bridges as they were. Software discards a debug read started
       within 1 us of presetn (release notes, section 5.3); a fix keeps
       the request through presetn, as the COMMIT handshake does.
     - not covered; listed in the README
   * - B2
     - rst_n could clear the synchronized CORE_READY between pclk edges
       while a read waited, so op and apb_pready could take the cancel
       apart and leave the transfer waiting until presetn. This predates
       1.1.
     - S
     - As A3: the synchronizer is reset only at power-up, so the cancel
       reaches op and apb_pready together at a pclk edge. Accesses to the
       core domain now fail within two pclk cycles of rst_n falling.
     - apb_debug: errors while rst_n is low, up to three wait states
       before CORE_READY is seen low
   * - B3
     - The start of the handshake reads op, which presetn clears between
       edges; a one-hot recoding of the state could then leave no state.
     - M
     - None needed: synthesis keeps the two-bit binary state
       (commit_state[1:0] in the netlist), so the start moves one bit, and
       a COMMIT cut in that cycle starts or not (specification 2.4).
     - the synthesized netlist
   * - B4
     - rst_n | presetn can give a runt power-up reset when one input rises
       as the other falls.
     - M
     - Specification 2.4: one reset never rises within 100 ns of the other
       falling unless both stay low together for 100 ns.
     - integration notes, section 3
   * - B5
     - A COMMIT whose acknowledge is seen in the cycle in which rst_n falls
       completes without error, which the interface did not allow.
     - M
     - The interface now says so: the load is safe, because the settled
       copy is held in reset.
     - reset_core: rst_n falls 91 to 109 ns after the COMMIT setup, after
       the acknowledge, and the COMMIT must end without error and the next
       frame use the staged set
   * - B6
     - presetn falling at the pclk edge where a counter snapshot arrives
       can capture part of it, so the counter registers read a mix until
       the next snapshot. This predates 1.1.
     - M
     - None in 1.1 (snapshots unchanged); listed in the README.
     - not covered

3 Release 2.0: clock gating
===========================

Release 2.0 gates the clocks of the block (specification section 6.3),
because release 1.1 spent 80.8 of its 85.9 mW in the clock tree and at the
clock pins of flip-flops that held their value in 99.4% of their cycles (run
r17). The gating plan was reviewed before its RTL was committed, by a
reviewer who had no part in it and got only the requirements and the
specification with the plan. The reviewer worked through a live clock
switch, each reset alone while a unit's clock is stopped, scan shift and
capture with gates closed, the enable paths at the slow corner, unit gates
that close while their last result is leaving, and the clock-tree and power
budgets. The cases are listed in the following table.

.. list-table:: Review cases of release 2.0
   :header-rows: 1
   :widths: 5 38 4 35 18

   * - Case
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Covered by
   * - G1
     - A unit gate could close in the cycle after its unit set an outgoing
       pulse (nofit_valid, fit_start, img_release, pkt_valid), so the pulse
       stayed high, gaze_tx took a packet in every cycle and the fitter
       restarted.
     - S
     - Each unit's outgoing pulses are terms of its gate enable, and an
       RTL assertion in each unit checks that a high pulse has an open gate.
     - assertions in image_proc, fitter and gaze_tx, in every testbench run
   * - G2
     - If "a packet in the queue" left out the packet being sent, the
       gaze port's gate closed with gz_valid high, and the receiver took
       the same beat again in every cycle.
     - S
     - port_active also loads gz_valid and the skid register's valid, and
       an assertion checks that either has an open gate.
     - assertion in gaze_tx; back_pressure
   * - G3
     - The settled calibration copy loads at every clk_smp edge outside a
       hold (specification 2.4), so a gate with a 99.9% off-share needed
       an event enable that the plan did not define, and a COMMIT that
       ended during rst_n could be missed.
     - S
     - The settled copy stays ungated (114 flip-flops at 40 MHz), in the
       class of registers loaded in every cycle.
     - reset_core, reset_apb
   * - G4
     - Registers without reset behind a unit gate see only a few edges
       after rst_n before the gate closes, where release 1.1 clocked them
       through the 512-cycle clear.
     - M
     - None. Every valid, done, step and state register behind a unit gate
       has an asynchronous reset, and the registers without one are data
       that are read only under such a valid bit.
     - four-state reset check (make xcheck); sign-off's netlist runs from
       a random start state
   * - G5
     - Two gate levels and their trees did not fit the 0.55 ns between
       release 1.1's insertion and the 3.0 ns limit by the plan's own
       estimates.
     - M
     - The gates drive the trees that the builder grows straight from
       their output, with no driver of their own, and a branch balance
       pads only whole early branches. The figures of the release layout
       stand in its record.
     - clock report of the release layout (run r20): insertion 3.89 ns
       and skew 0.633 ns, both in signoff/pending
   * - G6
     - Padding the ungated leaves could delay the FIFO read register, the
       launch of the thinnest path of release 1.1 (+0.239 ns to image B's
       bank enables), against macro clock pins that stay early.
     - M
     - The branch balance pads only branches whose every register is
       early, and the memory clock pins keep their lead on their capture
       registers; the path is listed in the timing record.
     - sign-off slack of run r20: the path met; the setup misses lie in
       the solver (signoff/pending)
   * - G7
     - The gaze port's registers sat at different gate depths, so its
       budget from the mean clock arrival could lose up to 0.25 ns.
     - M
     - gz_valid, gz_last and gz_data hang on the unit gate alone, at one
       depth, and clk_core is padded to their mean arrival, which the
       clock report holds within 0.3 ns.
     - clock report of run r20 (clk_core 0.101 ns before the mean);
       sign-off's port budgets in r20
   * - G8
     - The FIFO entries behind one gate on clk_smp either delay the input
       capture (hold of the sample inputs) or open a skew against it.
     - M
     - The input capture register stays ungated and unpadded, since the
       branch balance is a core-tree step, and the clk_smp skew is
       measured against its 0.5 ns limit.
     - clock report of run r20 (clk_smp skew 0.418 ns); sign-off hold on
       the sample inputs in r20
   * - G9
     - Scan capture with gates closed is timed in no mode, because shift
       holds scan_en at 1, so the fall of scan_en at the gates' test
       inputs is not checked.
     - M
     - None. As for the scan flip-flops' SE inputs since release 1.0,
       scan_en settles for a whole scan_clk period (40 ns) before a
       capture edge; capture timing is listed as not checked.
     - not covered
   * - G10
     - The targets of 60 and 19 mW are loose against the plan's off-shares,
       so they could not show the plan failing.
     - M
     - The targets are the requirements'. The run record of release 2.0
       sets its measured power against the plan's estimate.
     - run r20: 15.98 mW in FULL
   * - G11
     - The gate count and the done-pulse assertions were not in the
       verification plan, and no testbench run aims at a gating case.
     - M
     - The gate count is in specification 7.3 and the assertions in 7.1.
       The testbench is locked for this release, so no run was added; the
       missing runs are listed.
     - make gate-count; assertions in every run
   * - G12
     - The power figures disagreed: 85.9 mW was given to two runs, and the
       80.8 mW of clock power was read as all of it gateable.
     - L
     - Specification 6.3 and 6.4 now name run r16 for the sign-off figure
       and r17 for the breakdown, and give the macros apart.
     - none needed
   * - G13
     - A unit gate's enable loses up to 1.1 ns against its registers, not
       0.3 to 0.5 ns, because it comes from another unit.
     - L
     - Specification 6.3.5 gives the unit-gate case and the latch's setup.
     - sign-off slack (gate enables are timed as setup checks)
   * - G14
     - The plan conflicted with the RTL freeze, which allowed only
       assertions.
     - L
     - Specification 8.1 gives release 2.0 as a new RTL release for
       requirement 6, with the power report of r17 as its reason.
     - none needed

The reviewer also named rules that two engineers could build differently:
what fitter_claimed covers, where padding applies, where a unit gate is
placed, how the divider may close, fit_valid against pkt_valid, whether the
line buffer sits behind the image processor's gate, gates of registers that
load from a port, the edge that ends a pass, and the meaning of the gaze
queue. Specification 6.3 now answers each of them.

4 Release 2.1: one gate level
=============================

Release 2.1 allows one clock-gate level (specification 6.3), because release
2.0 put 11,082 flip-flops behind a unit gate and a fine gate and its core
clock insertion came to 3.89 ns against the 3.0 ns limit (run r20). The plan
of specification 6.3.2 and 6.3.5 was reviewed before its RTL was committed,
by a reviewer who had no part in it and got only the requirements, the
specification and the plan. The reviewer recomputed the plan's budgets and
worked the deepest branch at the slow corner, an enable at a fine gate with
its tree, each unit going idle while its last result leaves, a FULL/LOW
switch and each reset alone while a gate is closed, and scan shift with
every gate open. The plan's sums were reproduced. The findings are listed
in the following table.

.. list-table:: Review cases of release 2.1
   :header-rows: 1
   :widths: 5 38 4 35 18

   * - Case
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Covered by
   * - H1
     - The insertion budget took the deepest unpadded branch (2.91 ns) as
       the latest register, but in release 2.0 every latest register sat
       on a padded branch that ended 0.13 to 0.44 ns after the deepest
       unpadded one, which would give about 3.36 ns.
     - S
     - The layout flow pads each leaf and gate only up to a margin before
       the latest register of the core, in steps of one delay cell, and
       the clock report gives the latest register of every group.
     - clock report of the release layout (run r21)
   * - H2
     - The leaf tree's four stages were budgeted at 0.50 ns, below the
       plan's own 0.14 to 0.18 ns a stage, which gives up to 3.13 ns.
     - S
     - The fine gates' trees are built by halving their sinks into
       leaves, and the budget is measured on the layout, not assumed.
     - clock report of the release layout (run r21)
   * - H3
     - The budget used the flow's parasitics, while sign-off extracts with
       the technology LEF's via resistances and 1.12 times the
       capacitance at the slow corner: the same branch reads about 0.2 ns
       later.
     - S
     - The clock report reads parasitics extracted from the final DEF on
       the technology LEF and scaled per corner as sign-off scales them,
       and the flow's estimates take the LEF's via resistances and the
       corner factors (flow/parasitics.tcl).
     - make clock-report; runs r21 and r22
   * - H4
     - The enable budget took the image processor's tap as the earliest
       gate clock, but the fitter's tap comes 0.12 ns earlier once its
       delay cells go, and the common path to a neighbouring unit's
       register is 0.07 ns, leaving 5.0 ns, not 5.1 ns.
     - M
     - None in the RTL. Sign-off times every gate enable at its latch with
       the real clock arrivals.
     - sign-off slack (runs r21 and r22)
   * - H5
     - The line buffer's clock pin stayed behind the unit gate while its
       capture gate moved to the free clock, so the macro's clock came
       about 0.4 ns after its capture gate.
     - M
     - The line buffer runs on the free clock like the other memories,
       and an RTL assertion checks that it sees no access while its unit
       term is 0.
     - assertion in image_proc in every simulator run; clock report's
       memory clock check
   * - H6
     - Nothing checked the one-level rule, and no run compares the gated
       registers' cycles with release 2.0.
     - M
     - make gate-count fails on a flip-flop behind two gates (11,082 on the
       release 2.0 netlist, none on 2.1). The twelve testbench runs of the
       image processor and gaze port change gave logs identical to release
       2.0's; no register-by-register comparison was made.
     - make gate-count; testbench runs
   * - H7
     - In scan capture the clock-domain crossings are synchronous paths
       that no mode times for hold.
     - M
     - make capture-hold times scan capture on the routed layout, with
       each register in the domain of its test multiplexer, and fails
       below 0.050 ns of hold. Shift already times the same data inputs,
       since the library's hold check does not depend on scan_en. The
       worst crossing of release 2.1 holds +0.076 ns (+0.056 ns on
       sign-off's parasitics). Capture with a reset pulse is not timed.
     - make capture-hold, run r22
   * - H8
     - The 240 Hz frame, where the units are idle, gains about 14% by the
       plan's own estimate and has no target.
     - M
     - Specification 6.4 gives the reason for no target (an estimate that
       no sign-off run measures) and the run record reports it.
     - run record r22
   * - H9
     - The FULL target of 17.6 mW is 10.1% above 15.98 mW.
     - L
     - Specification 6.4 says "about 10%".
     - none needed
   * - H10
     - Specification 6.3.6 said that rst_n opens every gate of the units,
       but a fine gate over registers without a reset has no reset term.
     - L
     - Specification 6.3.6 names the gates that rst_n opens.
     - none needed

The reviewer found that the units' outgoing pulses, a FULL/LOW switch, each
reset alone and scan shift hold under the plan, since the unit term keeps
each pulse's cycle open and the enables do not depend on the mode.

Case G11 of release 2.0 is now covered by the gating testbench
(tb/gating), whose seven runs pass on the RTL and both netlists and each
catch a planted fault.

5 Release 2.2: presetn requests and spare cells
===============================================

Release 2.2 keeps the request and the acknowledge synchronizer of the
debug bridges and counter snapshots through presetn, which closes cases B1
and B6 of release 1.1 (specification 2.4.1). It also adds spare-cell
islands for later fixes in metal only (specification 5.4). The release is
synthesized and laid out anew from RTL that holds this change and the
fixes of cases F1 to F4 below. The plan of the request change and the
islands was reviewed before its RTL patch and layout scripts were written,
by a reviewer who had no part in it and got only the requirements, the
specification and the interface. The reviewer stepped the next-state
equations through presetn and rst_n at each phase of a handshake,
rechecked the plan's figures, and worked the spare cells through the scan,
gating and timing rules. The cases are listed in the following table, with
B1 and B6 first.

.. list-table:: Review cases of release 2.2
   :header-rows: 1
   :widths: 5 38 4 35 18

   * - Case
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Covered by
   * - B1
     - A debug read that presetn cut during a core clock stop left its
       request with the core side, and the next debug read took its late
       acknowledge and returned another bin without error.
     - S
     - The request and the acknowledge synchronizer are reset only at
       power-up, and only a request raised since the last presetn (live)
       gives done (specification 2.4.1).
     - debug_cut of the reset testbench: fails on the 2.1 RTL (32 of 114
       phases, make reset-faults) and passes on the patched RTL, its
       synthesized netlist and the ECO's routed netlist (run r25)
   * - B6
     - presetn falling at the pclk edge where a counter snapshot arrives
       could drop the snapshot's load enable between edges and load part
       of it.
     - M
     - The same change: the load enable (request AND acknowledge seen) and
       the snapshot gate's enable hold no presetn term.
     - snapshot_cut fails on the 2.1 RTL (14 of 58 pulses) and passes on
       the patched RTL; make load-enable-check fails on the 2.1 netlists
       and passes on the patched and ECO netlists (run r25)
   * - C1
     - A bin read whose acknowledge is first seen in the pclk cycle in
       which rst_n falls ends without error with data 0 or a mix of bits,
       because the far side's answer is reset between edges and
       CORE_READY low reaches the transfer logic one cycle after done.
       This predates release 2.2.
     - S
     - None in 2.2; open. The fix keeps the far side's answer free of
       rst_n, which frees 64 reset pins and needs about 8 tie-high cells
       beside the bridges, beyond the islands' own, or a new base. The
       interface states the case (interface 3.3, specification 2.4.1).
     - not covered
   * - C2
     - The spare flip-flops had their clock tied low and stayed off the
       chains, against full scan and every flip-flop in shift.
     - S
     - Each island has a shift-only gate (sg13g2_slgcp_1, GATE low, SCE on
       scan_en) on the free clock of its region, which clocks its two
       flip-flops, and these are stitched into the chains (specification
       5.4.1, 8). The gates add at most 0.11 mW in FULL.
     - scan shift PASS through 16 chains (16,268 flip-flops) and the chain
       check on the base (run r24) and the ECO (run r25); sign-off's
       constrained check finds 72 scan inputs after spares untimed (open)
   * - C3
     - The gate count and scan coverage left out cells by the name
       spare_*, so a spare put to use and wrongly clocked or never
       stitched passed both.
     - M
     - A spare_* flip-flop counts as spare only while its clock comes from
       its island's gate and its D is tied; otherwise the normal rules
       apply (specification 5.4.1).
     - planned: the gate count and chain check on a database with one
       spare's CLK moved to a leaf and not restitched, which must fail
   * - C4
     - The hookup rules were ambiguous: which of two pclk resets, a
       possibly gated nearest leaf, 8 sinks against 4 on a gate, and
       stitching across clock trees without a lockup latch. The live flag
       on the power-up reset would bring B1 back.
     - M
     - The fix record names each net. Reset is that of the group joined
       (apb_rst_n for live), clock a free leaf for ungated classes,
       stitching within one clock tree, gate nets within 4 direct sinks
       (specification 5.4.2).
     - planned: a presetn-cut debug read on the ECO netlist; sign-off shift
       hold and the gate count on the ECO database
   * - C5
     - The plan did not state the clocks of request, u_ack_sync, live,
       the snapshots and the read data, nor their gate enables. A presetn
       term in the snapshot gate's enable could tear a snapshot through
       its clock, and a gate closed by presetn could keep a cut request
       high.
     - M
     - Request, u_ack_sync and live are on the free pclk. The snapshot
       gate's enable is request AND seen with only the rst_n term; the
       read data gate keeps its presetn term and clocks only the read data
       (specification 2.4.1).
     - planned: the load-enable netlist check of case C6
   * - C6
     - The B6 fix rested on reset nets of the load enable, which no check
       showed.
     - M
     - A script traces the D-side and clock-gate enable cones of every
       snapshot and bridge read data register and fails if a flip-flop in
       either is reset by apb_rst_n (specification 7.3).
     - make load-enable-check: fails on the 2.1 synthesized and routed
       netlists and on planted changes, passes on the ECO netlist (r25);
       not yet in CI
   * - C7
     - presetn resets DEBUG_ADDR, so a cut bin read can capture its index
       while software writes it, with a metastable index and bank enable
       at a held image's macro pins. This predates release 2.2.
     - M
     - None in 2.2; open. The read only reads and its data are discarded,
       and the index passes two register stages before the pins, but its
       harmlessness is not shown. The interface gives the case and a
       software order that avoids it (specification 2.4.1, interface
       3.2).
     - not covered
   * - C8
     - FREEZE is reset by presetn, so a held image could be released while
       a cut bin read is still in the core, and a debug read could meet
       the image pass on a bank.
     - M
     - None needed. The RTL issues a bin read only to an image held in
       the core cycle of the issue and otherwise answers 0 without
       enabling a bank. A released image passes the done state before it
       is offered, so the read's bank access ends while the binner's port
       holds the pins (specification 2.4.1, interface 4).
     - by reading the RTL; planned: a bin read cut with an image held and
       FREEZE set, and the next two packets against the model
   * - C9
     - The wait bounds gave only the added wait, allowed one clock switch
       where software can cause two, and left out their conditions.
     - M
     - Interface 3.3 gives the total per kind and mode, 5 cycles per
       switch with at most two, and the conditions (clk_smp running,
       CORE_READY high, edge-list busy time left out).
     - planned: the longest apb_pready-low time per kind and mode in the
       reset testbench against the table
   * - C10
     - A SAMPLES read or COMMIT waits without limit while clk_smp is
       stopped, and from 2.2 presetn no longer clears a cut SAMPLES
       request. This predates release 2.2.
     - S
     - None in 2.2; open. Interface 3.3 states that such waits are
       unbounded and that only rst_n ends them.
     - planned: clk_smp stopped with a cut SAMPLES snapshot outstanding,
       restarted before the next SAMPLES read
   * - C11
     - The assertion that no request rises while the APB reset is asserted
       contradicted the hazard of a request raised at the edge where
       presetn falls.
     - M
     - The assertion is defined on the sampled reset: a rising request
       needs apb_rst_n high and the acknowledge low at the edge before
       (specification 7.3).
     - psel_through_reset, request_cuts and request_resets of the reset
       testbench fail on a copy with taken = start, on the assertion and a
       port check
   * - C12
     - The 2.2 run left out eight cases and named no testbench.
     - M
     - The reset testbench carries the runs, and specification 7.3 lists
       the cases. A case it cannot carry is listed as not run.
     - the reset testbench's 11 runs on the RTL, the patched RTL and its
       netlists; cases not run are listed in its notes
   * - C13
     - An access set up inside presetn takes one wait state after release,
       which the interface did not give.
     - M
     - Interface 3.3 gives the case for every address.
     - psel_through_reset of the reset testbench
   * - C14
     - The 320 um distance rule was not derived, guaranteed one island per
       register rather than per instance, and the rule of a buffer on
       every net over 300 um asked for ten buffers where an island has
       one.
     - M
     - The rule is derived from sg13g2_o21ai_1 at the slow corner against
       the Liberty max_transition (800 um of net, 320 um with room for
       detours), and the buffer serves only nets over 800 um. The base's
       floorplan check lists the instances' islands, and the fix's record
       gives the routed lengths (specification 5.4.1).
     - make spare-count on the release 2.2 layout (worst register 302.7
       um from an island centre, run r26)
   * - C15
     - The plan put the fix both in the synthesized netlist and on four
       islands of spares.
     - M
     - Release 2.2 is synthesized from RTL that holds the fix, and the
       islands stay spare for later fixes (specification 2.4.1, 5.4.3).
     - none needed
   * - C16
     - The island's logic cells were counted as 696, not 58 x 13 = 754.
     - L
     - 754 (specification 5.4.3).
     - none needed
   * - C17
     - Equivalence, timing, crossings and antennas would each see the
       spare cells, and the plan did not say how.
     - M
     - The base goes through CI and sign-off's early run, the record
       gives what each check reports for the spares, and an item that the
       spares need is allowed with its reason, nothing else weakened
       (specification 7.3).
     - the whole sign-off of the release 2.2 layout (run r26)
   * - C18
     - The island count and distances were estimates from release 2.1,
       and no check covered the spares.
     - M
     - The floorplan check counts islands and cells, fixed and dont_touch
       status, tie loads and the distance rule (specification 7.3).
     - make spare-count in CI, seen to fail with an island removed, an
       input untied, a cell not fixed and a tie over 8 loads (run r24)
   * - C19
     - The 0.07 point left under the utilization bar could be lost to a
       resynthesis of the changed RTL, and then the LEF would change.
     - M
     - The fixes of release 2.2 took more than the margin, so its core is
       three rows taller and the chip takes a new LEF with the same ports
       in the same order (specification 5.4.3).
     - make floorplan-check on the release 2.2 layout, 62.39% (run r26)

Four faults that predate release 2.2 were traced after the plan's review.
The reset testbench that shows B1 and B6 (tb/reset) found two of them in
the front end's side register. The other two concern STATUS.SWITCHING after
a reversed MODE write and the thresholds of a frame whose token waits. The
frame testbench (tb/frames) carries all four, and the RTL of release 2.2
fixes them. The runs named below were made on the RTL before the fixes
(commit 2ca77bf for the frame testbench, the RTL of release 2.1 for the
reset testbench) and on the RTL of commit 64bbca3, which holds the fixes.
A fifth fault, F5, lets a MODE write that rst_n cuts short start a switch
that STATUS never shows. It is in the RTL of run r26 (commit 221c199), and
the frame testbench's run mode_reset carries it. The faults are listed in
the following table.

.. list-table:: Faults found after the review
   :header-rows: 1
   :widths: 5 38 4 35 18

   * - Case
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Covered by
   * - F1
     - A frame token that met a full FIFO while the side register held a
       sample was merged into the frame in progress, so that frame start
       got no packet and FRAMES missed it (a 120 us FREEZE hold in FULL
       that ran into a switch to LOW, then traffic at 40 MS/s).
     - S
     - Fixed in release 2.2 by the waiting tokens of the front end (commit
       71a767f). The side register is gone. A token that finds the FIFO
       full waits with its own flags, and the frame starts behind it are
       counted and leave as tokens of dropped frames, so no token is
       merged (specification 3.1, 3.2.1).
     - freeze_switch of the reset testbench, and start_on_full_fifo and
       starts_behind_token of the frame testbench, fail before the fix and
       pass on commit 64bbca3
   * - F2
     - At 40 MS/s with every sample accepted, a sample that met a frame
       token stayed in the side register until the next frame start,
       whose start sample was then discarded and its frame flagged
       DROPPED, though none of the discard reasons of section 3.1 of the
       specification applied.
     - M
     - Fixed in release 2.2 by the same change. A frame start's own
       sample is written with its token as one FIFO entry (kind 2), so a
       frame start never needs two writes in one cycle (specification 3.1,
       3.2).
     - start_sample_kept of the frame testbench fails before the fix and
       passes on commit 64bbca3. With +ir_on_start nine of the eleven
       reset runs pass there, and the other two fail on traffic that the
       bench sizes for IR-off frame starts (*Cabourg-ET reset testbench*,
       section 6)
   * - F3
     - A MODE write reversed in the next transfer could reach the switch's
       request synchronizer while STATUS already read SWITCHING 0, so the
       core clock changed source after that read. Software that then
       stopped CLK_HI could stop the core clock.
     - S
     - Fixed in release 2.2 by a request and answer between the APB
       registers and the clock switch (commit 16a63d7, with the crossing
       and gate class entries of 6194a6f and 5529351). SWITCHING reads 1
       from the end of every MODE write until the switch has settled on
       the last value, and CLOCK_LOW changes only as it falls
       (specification 2.3, interface 3).
     - mode_reversal of the frame testbench fails before the fix in 80 of
       80 reversals and passes on commit 64bbca3
   * - F4
     - A frame whose token still waited in the FIFO at the next frame
       start was processed with the thresholds that the next frame start
       had copied, because the shadow took the committed set at every
       frame start (a COMMIT behind a held image or a long image pass).
     - M
     - Fixed in release 2.2 by the same change as F1. The shadow takes a
       set only at a frame start at which the binner has loaded the
       thresholds of every earlier token and no token waits, so a frame's
       thresholds are those of the set it was mapped with (specification
       3.1, 3.3; interface 3.1).
     - set_behind_pass and set_behind_hold of the frame testbench fail
       before the fix and pass on commit 64bbca3
   * - F5
     - rst_n falling within a pclk cycle of the end of a MODE write could
       let the clock switch take the written value from MODE while the
       handshake's synchronizer missed it. STATUS then read SWITCHING 0
       and CLOCK_LOW 1 with the core clock on CLK_HI or stopped between
       the sources, and with CLK_HI stopped the core clock stopped.
     - S
     - Fixed in release 2.2 by the switch taking its request from a pclk
       register behind the handshake's synchronizer of MODE (commit
       8449052), so every value that reaches the switch raises a request
       (specification 2.3).
     - mode_reset of the frame testbench fails on commit 221c199 in 21 of
       its 50 trials (make mode-faults) and passes on commit de11110

The reviewer also stepped the change through presetn falling at the edge
where a request is raised, as an acknowledge arrives and as a cut
request's answer arrives, a second presetn, back-to-back reads, the
CORE_READY cancel, rst_n alone and with presetn, and test mode, and found
that none returns another request's data or leaves a request without its
end. The plan's figures of the handshake, island and starting utilization
were reproduced.
