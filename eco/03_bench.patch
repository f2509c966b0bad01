--- a/tb/cabourg_et_tb.sv
+++ b/tb/cabourg_et_tb.sv
@@ -224,8 +224,19 @@
   // APB master
   // ==========================================================================
 
-  int     apb_wait_limit  = 4000;
-  longint apb_access_edge = 0;
+  int      apb_wait_limit  = 4000;
+  longint  apb_access_edge = 0;
+  realtime apb_setup_time  = 0.0;
+  realtime rst_n_fall_time = -1.0e9;
+  realtime ready_low_time  = -1.0e9;
+
+  // Latest moment at which the APB side may still see CORE_READY high
+  always @(negedge rst_n) begin
+    rst_n_fall_time = $realtime;
+    ready_low_time  = 1.0e15;
+    repeat (2) @(posedge pclk);
+    ready_low_time = $realtime;
+  end
 
   // Signals change on the falling edge of pclk and are read there, half a
   // cycle from the edges on which the block acts.
@@ -235,6 +246,7 @@
                               output int waits);
     if (!immediate)
       @(negedge pclk);
+    apb_setup_time = $realtime;
     apb_psel    <= 1'b1;
     apb_penable <= 1'b0;
     apb_pwrite  <= write;
@@ -298,10 +310,16 @@
     logic [31:0] data;
     bit          error;
     int          waits;
+    int          limit;
     apb_transfer(write, address, 32'h1, immediate, data, error, waits);
-    if (error !== 1'b1 || waits != 0 || (!write && data !== 32'h0))
-      fail($sformatf("%s: %s of %03h gives pslverr %b, data %08h after %0d wait states, expected pslverr at once with data 0",
-                     what, write ? "write" : "read", address, error, data, waits));
+
+    // CORE_READY is seen low at most two pclk edges after rst_n falls, and
+    // an access set up before then may wait up to three cycles
+    limit = apb_setup_time < ready_low_time ? 3 : 0;
+    if (error !== 1'b1 || waits > limit || (!write && data !== 32'h0))
+      fail($sformatf("%s: %s of %03h set up %0.1f ns after rst_n fell gives pslverr %b, data %08h after %0d wait states, expected pslverr with data 0 after at most %0d",
+                     what, write ? "write" : "read", address, apb_setup_time - rst_n_fall_time,
+                     error, data, waits, limit));
   endtask
 
   task automatic wait_status(input int bit_index, input bit value, input real timeout_ns,
@@ -1583,6 +1601,12 @@
     if (error !== 1'b1)
       fail($sformatf("%s: read of %03h in progress when rst_n fell ends without pslverr",
                      label, waiting_address));
+    reset_core_recover(frame, reset_edge, label);
+  endtask
+
+  // From rst_n low in a frame to the restart of the case after release
+  task automatic reset_core_recover(input int frame, input longint reset_edge,
+                                    input string label);
     for (int r = 0; r < epoch_frames; r++)
       if (!epoch_received[r] && epoch_end_edge[r] >= 0 && reset_edge - epoch_end_edge[r] < 45000)
         epoch_excused[r] = 1'b1;
@@ -1651,19 +1675,96 @@
 
     // Even number of COMMITs
     reset_core_once(4, REG_FRAMES, "second rst_n");
-    wait (epoch_frames >= 3);
-    source_last = frame_first[3];
+
+    // COMMIT cut by rst_n before its hold, before its acknowledge, then
+    // after it. The packet of frame 0 arrives during frame 2, and each later
+    // cut waits for it because a reset excuses the packets of the frames
+    // just before it.
+    reset_core_in_commit(1, 0, "third rst_n");
+    wait (epoch_received[0]);
+    if (epoch_frames + 1 >= case_frames)
+      fail("case too short for the fourth reset");
+    reset_core_in_commit(epoch_frames, 1, "fourth rst_n");
+    wait (epoch_received[0]);
+    if (epoch_frames + 1 >= case_frames)
+      fail("case too short for the fifth reset");
+    reset_core_in_commit(epoch_frames, 2, "fifth rst_n");
+    wait (epoch_frames >= 1);
+    source_last = frame_first[1];
     drain(60000);
     check_counters(1'b1, 0);
     print_figures(1'b0);
   endtask
 
-  // presetn alone: no switch, no drop, reset calibration from the next frame
+  // rst_n alone while a COMMIT of another set waits for the sample domain.
+  // Falling 1 to 9 ns after the setup, before the edge that registers the
+  // COMMIT, CORE_READY is seen low while the handshake is in COMMIT_WAIT.
+  // Before the acknowledge (71 to 89 ns) the sample domain never answers.
+  // Both are cancelled with pslverr. After it (91 to 109 ns) the pclk edge
+  // at 90 ns has already sampled the acknowledge and CORE_READY is seen low
+  // only at 130 ns, after the load, so the COMMIT completes. Frame 0 after
+  // the reset shows which set is in use.
+  task automatic reset_core_in_commit(input int frame, input int phase,
+                                      input string label);
+    bit           acknowledged;
+    calibration_t staged;
+    longint       reset_edge;
+    realtime      setup;
+    logic [31:0]  data;
+    bit           error;
+    int           waits;
+    acknowledged = phase == 2;
+    staged = moved_calibration('h40, 'h40);
+    wait_into_frame(frame, $urandom_range(10, 35));
+    stage_set(staged);
+    @(negedge pclk);
+    while (!beat_phase($realtime))
+      @(negedge pclk);
+    setup = $realtime;
+    fork
+      apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
+      begin
+        if (phase == 0)
+          #(1.0 + real'($urandom_range(0, 80)) / 10.0);
+        else
+          #((acknowledged ? 91.0 : 71.0) + real'($urandom_range(0, 180)) / 10.0);
+        reset_edge    = core_edges;
+        rst_n         = 1'b0;
+        x_check_on    = 1'b0;
+        gate_check_on = 1'b0;
+        $display("%s: rst_n falls %0.1f ns after the COMMIT setup", label, $realtime - setup);
+      end
+    join
+    if (error !== !acknowledged)
+      fail($sformatf("%s: COMMIT cut by rst_n %s its acknowledge ends with pslverr %b, expected %b",
+                     label, acknowledged ? "after" : "before", error, !acknowledged));
+    if (error === 1'b0) begin
+      committed_calibration = staged;
+      commits++;
+    end
+    $display("%s: COMMIT ends after %0d wait states with pslverr %b", label, waits, error);
+    reset_core_recover(frame, reset_edge, label);
+  endtask
+
+  // presetn alone: no switch, no drop, the calibration in use unchanged.
+  // +part=traffic or +part=commit runs one part alone, and +window=N the
+  // COMMIT window of frame N alone.
+  string reset_apb_part   = "";
+  int    reset_apb_window = 0;
+
+  // Longest handshake of a COMMIT, and the wait of an access in the first
+  // cycle after presetn while the port's synchronizer releases it
+  localparam int HANDSHAKE_LIMIT  = 21;
+  localparam int PORT_RESET_WAITS = 2;
+
   task automatic test_reset_apb();
-    logic [31:0] data;
-    bit          error;
-    int          waits;
+    bit traffic_part;
+    bit commit_part;
     watchdog_ns = 40.0e6;
+    void'($value$plusargs("part=%s", reset_apb_part));
+    void'($value$plusargs("window=%d", reset_apb_window));
+    traffic_part = reset_apb_window == 0 && reset_apb_part != "commit";
+    commit_part  = reset_apb_part != "traffic";
     load_case(case_name != "" ? case_name : "short");
     if (case_frames < 6)
       fail("case too short for the presetn run");
@@ -1675,42 +1776,120 @@
     u_core_pulse.clear_longest();
     source_start(0, frame_first[case_frames]);
 
+    if (traffic_part)
+      presetn_in_traffic();
+    if (commit_part) begin
+      wait (epoch_frames >= 5);
+      presetn_commit_windows();
+    end else begin
+      source_last = frame_first[5];
+    end
+
+    if (u_core_pulse.longest_ps > 5000)
+      fail($sformatf("core clock phase of %0d ps after presetn: the clock switched",
+                     u_core_pulse.longest_ps));
+    drain(60000);
+    check_counters(1'b1, 0);
+    if (counter_dropped != 0)
+      fail("a frame was dropped around presetn");
+    print_figures(1'b0);
+  endtask
+
+  // Staged registers of a set, without COMMIT
+  task automatic stage_set(input calibration_t calibration);
+    apb_write(REG_X_OFFSET,        calibration.x_offset);
+    apb_write(REG_X_SCALE,         calibration.x_scale);
+    apb_write(REG_X_SHIFT,         calibration.x_shift);
+    apb_write(REG_Y_OFFSET,        calibration.y_offset);
+    apb_write(REG_Y_SCALE,         calibration.y_scale);
+    apb_write(REG_Y_SHIFT,         calibration.y_shift);
+    apb_write(REG_GLINT_THRESHOLD, calibration.glint_threshold);
+    apb_write(REG_PUPIL_THRESHOLD, calibration.pupil_threshold);
+    apb_write(REG_FIT_REJECT,      calibration.fit_reject);
+  endtask
+
+  task automatic expect_staged(input calibration_t calibration, input string what);
+    apb_expect(REG_X_OFFSET,        calibration.x_offset,        32'hffff_ffff, what);
+    apb_expect(REG_X_SCALE,         calibration.x_scale,         32'hffff_ffff, what);
+    apb_expect(REG_X_SHIFT,         calibration.x_shift,         32'hffff_ffff, what);
+    apb_expect(REG_Y_OFFSET,        calibration.y_offset,        32'hffff_ffff, what);
+    apb_expect(REG_Y_SCALE,         calibration.y_scale,         32'hffff_ffff, what);
+    apb_expect(REG_Y_SHIFT,         calibration.y_shift,         32'hffff_ffff, what);
+    apb_expect(REG_GLINT_THRESHOLD, calibration.glint_threshold, 32'hffff_ffff, what);
+    apb_expect(REG_PUPIL_THRESHOLD, calibration.pupil_threshold, 32'hffff_ffff, what);
+    apb_expect(REG_FIT_REJECT,      calibration.fit_reject,      32'hffff_ffff, what);
+  endtask
+
+  // The case set with the image moved in x and another pupil threshold, so
+  // that its frames differ from those of the case set
+  function automatic calibration_t moved_calibration(input int x_step, input int pupil_step);
+    calibration_t calibration;
+    calibration = case_calibration;
+    calibration.x_offset        = (calibration.x_offset + x_step) & 'hfff;
+    calibration.pupil_threshold = (calibration.pupil_threshold + pupil_step) & 'hfff;
+    return calibration;
+  endfunction
+
+  // presetn twice in mid-traffic. A set staged before the first is kept and
+  // stays out of use, and a COMMIT in the first cycle after the second puts
+  // it in use from frame 4.
+  task automatic presetn_in_traffic();
+    calibration_t staged;
+    logic [31:0]  data;
+    bit           error;
+    int           waits;
+    staged = moved_calibration('h20, 'h40);
+
+    // First presetn, with a staged set and the debug index written before it
     wait_into_frame(1, $urandom_range(20, 60));
+    stage_set(staged);
+    apb_write(REG_DEBUG_ADDR, 32'h2155);
     #(real'($urandom_range(0, 19999)) / 1000.0);
     presetn = 1'b0;
-    committed_calibration = reset_calibration();
+    $display("presetn falls at %0.3f ns in frame 1, staged set not committed", $realtime);
     #(real'($urandom_range(20000, 200000)) / 1000.0);
     release_before_pclk();
     presetn = 1'b1;
     apb_transfer(1'b1, REG_X_OFFSET, 32'h123, 1'b1, data, error, waits);
     apb_expect(REG_X_OFFSET, 32'h123, 32'hffff_ffff, "write in the first cycle after presetn");
+    apb_write(REG_X_OFFSET, staged.x_offset);
+    expect_staged(staged, "staged set after presetn");
+    apb_expect(REG_COMMIT, 32'h0, 32'hffff_ffff, "after presetn");
     apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff, "after presetn");
-    apb_expect(REG_X_SCALE, 32'h100, 32'hffff_ffff, "after presetn");
+    apb_expect(REG_DEBUG_ADDR, 32'h0, 32'hffff_ffff, "after presetn");
     apb_expect(REG_MODE, 32'h0, 32'hffff_ffff, "after presetn");
-    apb_expect(REG_STATUS, 32'h4, 32'h7, "after presetn");
-    apb_write(REG_X_OFFSET, 32'h0);
+    apb_expect(REG_STATUS, 32'h4, 32'h1f, "after presetn");
 
-    // Reset values are in use for frames 2 and 3, the case set from frame 4
-    wait_into_frame(3, 40);
-    configure_case();
-    wait (epoch_frames >= 5);
-    presetn_commit_windows();
-    if (u_core_pulse.longest_ps > 5000)
-      fail($sformatf("core clock phase of %0d ps after presetn: the clock switched",
-                     u_core_pulse.longest_ps));
-    drain(60000);
-    check_counters(1'b1, 0);
-    if (counter_dropped != 0)
-      fail("a frame was dropped around presetn");
-    print_figures(1'b0);
+    // Second presetn. Frames 2 and 3 keep the case set, and the COMMIT in
+    // the first cycle after release puts the staged set in use from frame 4.
+    wait_into_frame(3, $urandom_range(30, 60));
+    #(real'($urandom_range(0, 19999)) / 1000.0);
+    presetn = 1'b0;
+    $display("presetn falls at %0.3f ns in frame 3", $realtime);
+    #(real'($urandom_range(20000, 200000)) / 1000.0);
+    release_before_pclk();
+    presetn = 1'b1;
+    earlier_calibration   = committed_calibration;
+    earlier_until         = 1.0e15;
+    committed_calibration = staged;
+    apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
+    earlier_until = $realtime + 100.0;
+    commits++;
+    $display("COMMIT in the first cycle after presetn in frame 3: %0d wait states", waits);
+    if (error !== 1'b0 || waits < 1 || waits > PORT_RESET_WAITS + HANDSHAKE_LIMIT)
+      fail($sformatf("COMMIT in the first cycle after presetn ends after %0d wait states with pslverr %b",
+                     waits, error));
+    expect_staged(staged, "staged set after COMMIT");
+    apb_expect(REG_STATUS, 32'h4, 32'h1f, "after COMMIT");
   endtask
 
   // ==========================================================================
   // presetn during a COMMIT
   // ==========================================================================
 
-  bit presetn_fell = 1'b0;
-  bit presetn_done = 1'b0;
+  bit presetn_fell           = 1'b0;
+  bit presetn_done           = 1'b0;
+  int commit_reference_waits = -1;
 
   // Every 16th IR-on sample of the given frames moved to y angle 0. Only a
   // zero X_SCALE or a large X_SHIFT bins those samples while Y keeps its reset
@@ -1730,12 +1909,12 @@
     end
   endfunction
 
-  // Frame 0 once more after the last frame, closed by the start of frame 1
-  function automatic void append_first_frame();
+  // A case frame once more after the last frame, closed by a frame start
+  function automatic void append_frame(input int frame);
     int length;
-    length = frame_first[1] - frame_first[0];
+    length = frame_first[frame + 1] - frame_first[frame];
     for (int i = 0; i <= length; i++)
-      stream[stream_length - 1 + i] = stream[frame_first[0] + i];
+      stream[stream_length - 1 + i] = stream[frame_first[frame] + i];
     stream_length += length;
     index_stream();
   endfunction
@@ -1761,36 +1940,87 @@
     #(fall - $realtime);
     presetn      = 1'b0;
     presetn_fell = 1'b1;
-    if (!same_calibration(committed_calibration, reset_calibration()))
-      earlier_calibration = committed_calibration;
-    committed_calibration = reset_calibration();
-    earlier_until         = fall + 100.0;
     #(width);
     presetn      = 1'b1;
     presetn_done = 1'b1;
   endtask
 
-  // The case set is staged and committed, and presetn falls offset ns after
-  // the COMMIT setup edge. The frame start of the given frame is taken lead
-  // to lead + 100 ns after presetn falls. Staged writes follow in the first
-  // pclk cycle after release and later, with no COMMIT.
+  // COMMIT at the phase of the windows with no presetn, whose length gives
+  // the end of a COMMIT that presetn cuts
+  task automatic commit_reference();
+    logic [31:0] data;
+    bit          error;
+    int          waits;
+    @(negedge pclk);
+    while (!beat_phase($realtime))
+      @(negedge pclk);
+    apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
+    commits++;
+    if (error !== 1'b0 || waits < 1 || waits > HANDSHAKE_LIMIT)
+      fail($sformatf("reference COMMIT ends after %0d wait states with pslverr %b", waits, error));
+    commit_reference_waits = waits;
+    $display("COMMIT at the phase of the windows: %0d wait states", waits);
+  endtask
+
+  // A staged write or COMMIT that starts while the COMMIT that presetn cut
+  // is still in its handshake must end after it, within the limit. Any other
+  // access goes on as usual. apb_pready was seen on the falling edge
+  // waits + 1 cycles after the access started.
+  function automatic void judge_after_release(input string label, input realtime start,
+                                              input realtime uncut_end, input int waits,
+                                              input bit error, input int limit,
+                                              input int least, input bit held);
+    realtime finish;
+    bit      early;
+    bit      busy;
+    early  = uncut_end > start + 0.01;
+    busy   = held && early;
+    finish = start + 20.0 * real'(1 + waits);
+    if (early)
+      $display("%s: starts %0.1f ns before the end of an uncut COMMIT, %0d wait states (limit %0d)",
+               label, uncut_end - start, waits, limit);
+    else
+      $display("%s: starts %0.1f ns after the end of an uncut COMMIT, %0d wait states (limit %0d)",
+               label, start - uncut_end, waits, limit);
+    if (error !== 1'b0)
+      fail($sformatf("%s: ends with pslverr after presetn", label));
+    if (waits > limit || waits < least)
+      fail($sformatf("%s: ends after %0d wait states after presetn, limit %0d", label, waits,
+                     limit));
+    if (busy && finish < uncut_end - 0.01)
+      fail($sformatf("%s: ends at %0.1f ns, before the COMMIT cut by presetn can end at %0.1f ns",
+                     label, finish, uncut_end));
+  endfunction
+
+  // A set is staged and committed, and presetn falls offset ns after the
+  // COMMIT setup edge. The frame start of the given frame is taken lead to
+  // lead + 100 ns after presetn falls. The first access after release is the
+  // COMMIT again, or a read and a staged write, then come staged writes with
+  // no COMMIT.
   task automatic presetn_in_commit(input int frame, input string window, input real offset,
-                                   input real width, input real lead);
+                                   input real width, input real lead, input bit first_commit,
+                                   input calibration_t staged);
     realtime     frame_time;
     realtime     latest;
     realtime     setup;
     realtime     fall;
+    realtime     uncut_end;
+    realtime     first_start;
     logic [31:0] data;
     bit          error;
     int          waits;
     bit          ended;
+    bit          busy;
     string       label;
 
-    label = $sformatf("presetn %0.1f ns, %0.1f ns into the COMMIT (%s), frame %0d", width, offset,
-                      window, frame);
+    label = $sformatf("presetn %0.1f ns, %0.1f ns into the COMMIT (%s), frame %0d", width,
+                      offset, window, frame);
+    if (first_commit)
+      label = {label, ", COMMIT first"};
+    else
+      label = {label, ", read first"};
     wait (source_index >= frame_first[frame] - 160);
-    for (int i = 0; i < config_count; i++)
-      apb_write(case_config[i][43:32], case_config[i][31:0]);
+    stage_set(staged);
 
     @(negedge clk_smp);
     frame_time = frame_start_time(frame_first[frame]);
@@ -1804,19 +2034,17 @@
       fail($sformatf("%s: no COMMIT start fits before the frame start", label));
       return;
     end
-    fall = setup + offset;
+    fall      = setup + offset;
+    uncut_end = setup + 20.0 * real'(1 + commit_reference_waits);
 
     // COMMIT, left by the master once presetn has fallen
     #(setup - $realtime - 1.0);
     @(negedge pclk);
     if ($realtime - setup > 0.01 || setup - $realtime > 0.01)
       fail($sformatf("%s: COMMIT set up at %0t instead of %0t", label, $realtime, setup));
-    if (!same_calibration(committed_calibration, reset_calibration()) &&
-        !same_calibration(committed_calibration, case_calibration))
-      fail($sformatf("%s: committed set is neither the reset nor the case set", label));
     earlier_calibration   = committed_calibration;
     earlier_until         = 1.0e15;
-    committed_calibration = case_calibration;
+    committed_calibration = staged;
     presetn_fell = 1'b0;
     presetn_done = 1'b0;
     fork
@@ -1860,17 +2088,50 @@
       @(negedge pclk);
     end
     if (ended)
-      $display("%s: COMMIT ended after %0d wait states", label, waits);
+      $display("%s: COMMIT ended after %0d wait states, presetn fell at %0.3f ns", label, waits,
+               fall);
     else
-      $display("%s: COMMIT left by the master after %0d wait states", label, waits);
+      $display("%s: COMMIT left by the master after %0d wait states, presetn fell at %0.3f ns",
+               label, waits, fall);
 
-    // Staged writes from the first cycle after release, none committed
-    apb_transfer(1'b1, REG_X_SCALE, 32'h0, 1'b1, data, error, waits);
+    // First access after release. A COMMIT or staged write that meets the
+    // cut COMMIT in its handshake waits until that has ended, at most 21
+    // cycles, and a COMMIT then runs a handshake of its own. A read does not
+    // wait for the handshake.
+    first_start = $realtime;
+    busy        = uncut_end > first_start + 0.01;
+    if (first_commit) begin
+      apb_transfer(1'b1, REG_COMMIT, 32'h1, 1'b1, data, error, waits);
+      commits++;
+      judge_after_release({label, ", COMMIT"}, first_start, uncut_end, waits, error,
+                          busy ? 2 * HANDSHAKE_LIMIT : PORT_RESET_WAITS + HANDSHAKE_LIMIT, 1,
+                          1'b1);
+    end else begin
+      apb_transfer(1'b0, REG_IRQ_ENABLE, 32'h0, 1'b1, data, error, waits);
+      judge_after_release({label, ", read"}, first_start, uncut_end, waits, error,
+                          PORT_RESET_WAITS, 0, 1'b0);
+      if (data !== 32'h0)
+        fail($sformatf("%s: IRQ_ENABLE reads %08h after presetn", label, data));
+
+      // Staged write back to back with the read
+      first_start = $realtime;
+      busy        = uncut_end > first_start + 0.01;
+      apb_transfer(1'b1, REG_X_SCALE, 32'h0, 1'b1, data, error, waits);
+      judge_after_release({label, ", staged write"}, first_start, uncut_end, waits, error,
+                          busy ? HANDSHAKE_LIMIT : 0, 0, 1'b1);
+    end
+    if (!ended)
+      earlier_until = $realtime + 100.0;
+
+    // Staged writes, none committed; the rest of the set is kept
+    if (first_commit)
+      apb_write(REG_X_SCALE, 32'h0);
     apb_write(REG_Y_OFFSET, 32'h0);
     apb_write(REG_X_SHIFT, 32'h1f);
-    apb_expect(REG_X_SCALE, 32'h0, 32'hffff_ffff, {label, ", write in the first cycle"});
-    apb_expect(REG_X_SHIFT, 32'h1f, 32'hffff_ffff, {label, ", staged write"});
-    apb_expect(REG_X_OFFSET, 32'h0, 32'hffff_ffff, {label, ", staged value reset"});
+    staged.x_scale  = 0;
+    staged.y_offset = 0;
+    staged.x_shift  = 'h1f;
+    expect_staged(staged, {label, ", staged set"});
     apb_expect(REG_COMMIT, 32'h0, 32'hffff_ffff, {label, ", COMMIT"});
     apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff, {label, ", IRQ_ENABLE"});
     apb_expect(REG_MODE, 32'h0, 32'hffff_ffff, {label, ", MODE"});
@@ -1882,31 +2143,70 @@
     $display("%s: frame start %0.1f ns after presetn fell", label, frame_time - fall);
   endtask
 
+  // Six windows with the COMMIT in the first cycle after release (frames 5
+  // to 10), then the same six with a read there and a staged write back to
+  // back with it (frames 11 to 16).
+  // The staged set alternates, so that every frame after a window shows
+  // whether the cut COMMIT went through.
   task automatic presetn_commit_windows();
-    real width;
-    move_to_row_zero(5, case_frames - 1);
-    append_first_frame();
-    move_to_row_zero(case_frames - 1, case_frames - 1);
-    source_last = frame_first[case_frames];
-
-    // Hold requested
-    presetn_in_commit(5, "hold requested", 40.25 + real'($urandom_range(0, 150)) / 10.0, 20.0,
-                      0.0);
-    presetn_in_commit(6, "hold requested", 40.25 + real'($urandom_range(0, 150)) / 10.0,
-                      2.0 + real'($urandom_range(0, 60)) / 10.0, 150.0);
-
-    // Hold acknowledged
-    presetn_in_commit(7, "hold acknowledged", 70.25 + real'($urandom_range(0, 300)) / 10.0,
-                      real'($urandom_range(2, 4)) * 20.0, 0.0);
-    presetn_in_commit(8, "hold acknowledged", 65.3 + real'($urandom_range(0, 7)) / 10.0,
-                      1.0 + real'($urandom_range(0, 20)) / 10.0, 150.0);
-
-    // Settled copy loading and release
-    width = 200.0 + real'($urandom_range(0, 200));
-    presetn_in_commit(9, "release", 115.25 + real'($urandom_range(0, 600)) / 10.0, width,
-                      real'($urandom_range(0, int'(width) - 100)));
-    presetn_in_commit(10, "after the write", 205.25 + real'($urandom_range(0, 300)) / 10.0,
-                      real'($urandom_range(1, 2)) * 20.0, 150.0);
+    calibration_t other;
+    calibration_t staged;
+    real          width;
+    real          pclk_shift;
+    real          smp_shift;
+    int           last;
+    last  = 16;
+    other = moved_calibration('h40, -'h40);
+    for (int k = case_frames; k <= last; k++)
+      append_frame(k - case_frames);
+    move_to_row_zero(5, last);
+    source_last = frame_first[reset_apb_window > 0 ? reset_apb_window + 1 : last + 1];
+    commit_reference();
+
+    // The offsets below are those of a COMMIT of 9 wait states. A handshake
+    // that starts later moves its pclk steps by whole pclk cycles and the
+    // acknowledge to a later clk_smp edge, so each window moves with the
+    // reference COMMIT to stay in its phase.
+    pclk_shift = 20.0 * real'(commit_reference_waits - 9);
+    smp_shift  = 25.0 * $ceil(pclk_shift / 25.0);
+    $display("COMMIT windows moved by %0.1f ns (pclk steps) and %0.1f ns (acknowledge)",
+             pclk_shift, smp_shift);
+
+    for (int frame = 5; frame <= last; frame++) begin
+      bit first_commit;
+      if (reset_apb_window > 0 && frame != reset_apb_window)
+        continue;
+      first_commit = frame <= 10;
+      staged       = frame % 2 == 1 ? other : case_calibration;
+      case ((frame - 5) % 6)
+        // Hold requested
+        0: presetn_in_commit(frame, "hold requested",
+                             pclk_shift + 40.25 + real'($urandom_range(0, 150)) / 10.0, 20.0, 0.0,
+                             first_commit, staged);
+        1: presetn_in_commit(frame, "hold requested",
+                             pclk_shift + 40.25 + real'($urandom_range(0, 150)) / 10.0,
+                             2.0 + real'($urandom_range(0, 60)) / 10.0, 150.0, first_commit, staged);
+        // Hold acknowledged
+        2: presetn_in_commit(frame, "hold acknowledged",
+                             smp_shift + 70.25 + real'($urandom_range(0, 300)) / 10.0,
+                             real'($urandom_range(2, 4)) * 20.0, 0.0, first_commit, staged);
+        3: presetn_in_commit(frame, "hold acknowledged",
+                             smp_shift + 65.3 + real'($urandom_range(0, 7)) / 10.0,
+                             1.0 + real'($urandom_range(0, 20)) / 10.0, 150.0, first_commit, staged);
+        // Settled copy loading
+        4: begin
+          width = 200.0 + real'($urandom_range(0, 200));
+          presetn_in_commit(frame, "release",
+                            pclk_shift + 115.25 + real'($urandom_range(0, 600)) / 10.0, width,
+                            real'($urandom_range(0, int'(width) - 100)), first_commit, staged);
+        end
+        // After the write, which ends after the reference COMMIT's wait states
+        default: presetn_in_commit(frame, "after the write",
+                                   5.25 + 20.0 * real'(1 + commit_reference_waits) +
+                                   real'($urandom_range(0, 300)) / 10.0,
+                                   real'($urandom_range(1, 2)) * 20.0, 150.0, first_commit, staged);
+      endcase
+    end
   endtask
 
   // Stalls of gz_ready shorter and longer than a frame
@@ -2126,6 +2426,42 @@
     end
     apb_expect(REG_X_OFFSET, 32'h0, 32'hffff_ffff, "X_OFFSET after writes elsewhere");
 
+    // presetn alone keeps the staged set, COMMIT and MODE, and resets the
+    // interrupt and debug registers
+    begin
+      calibration_t pattern;
+      logic [31:0]  data;
+      bit           error;
+      int           waits;
+      pattern = '{x_offset: 'h5a1, x_scale: 'ha5c3, x_shift: 'h15, y_offset: 'h3c6,
+                  y_scale: 'h1234, y_shift: 'h0b, glint_threshold: 'h9e7,
+                  pupil_threshold: 'h1d2, fit_reject: 'h6b5a4c};
+      stage_set(pattern);
+      apb_write(REG_IRQ_ENABLE, 32'ha);
+      apb_write(REG_DEBUG_ADDR, 32'h1a5a);
+      apb_write(REG_DEBUG_CTRL, 32'h1);
+      presetn = 1'b0;
+      #(20.0 + real'($urandom_range(0, 40000)) / 1000.0);
+      release_before_pclk();
+      presetn = 1'b1;
+
+      // STATUS first, in LOW, where a synchronizer that presetn cleared
+      // would still read CLOCK_LOW 0 and SWITCHING 1
+      apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b1, data, error, waits);
+      if (data !== 32'h5 || error !== 1'b0)
+        fail($sformatf("STATUS read in the first cycle after presetn gives %08h, pslverr %b",
+                       data, error));
+      apb_expect(REG_ID,          32'hCAB00100, 32'hffff_ffff, "ID after presetn");
+      expect_staged(pattern, "staged set after presetn");
+      apb_expect(REG_MODE,        32'h1, 32'hffff_ffff, "MODE after presetn");
+      apb_expect(REG_COMMIT,      32'h0, 32'hffff_ffff, "COMMIT after presetn");
+      apb_expect(REG_IRQ_ENABLE,  32'h0, 32'hffff_ffff, "IRQ_ENABLE after presetn");
+      apb_expect(REG_DEBUG_CTRL,  32'h0, 32'hffff_ffff, "DEBUG_CTRL after presetn");
+      apb_expect(REG_DEBUG_ADDR,  32'h0, 32'hffff_ffff, "DEBUG_ADDR after presetn");
+      apb_expect(REG_STATUS,      32'h5, 32'hffff_ffff, "STATUS after presetn");
+      stage_set(reset_calibration());
+    end
+
     // Errors while rst_n is low and while the images are cleared
     rst_n = 1'b0;
     count_from_edge = 64'h7fff_ffff_ffff_ffff;
