Release 1.1: drop a shot edge in the cycle in which a frame abort takes effect, and check it in the bench
diff -ruN a/rtl/acquisition_control.v b/rtl/acquisition_control.v
--- a/rtl/acquisition_control.v
+++ b/rtl/acquisition_control.v
@@ -156,7 +156,8 @@
     reg        laser_active;
     reg [15:0] fire_stamp_now;
 
-    wire shot_rise = shot_synced & ~shot_previous;
+    // Drop an edge in the cycle in which an abort ends the shots phase, so that no window outlives the frame
+    wire shot_rise = shot_synced & ~shot_previous & ~frame_abort;
     wire window_active = window_remaining != 16'd0;
     wire shots_left = fire_count < shots_per_frame;
     wire fire = (state == STATE_RUN) & shot_rise & ~window_active & shots_left;
diff -ruN a/tb/tdc_chip_bench.sv b/tb/tdc_chip_bench.sv
--- a/tb/tdc_chip_bench.sv
+++ b/tb/tdc_chip_bench.sv
@@ -1293,6 +1293,8 @@
     read_table(TABLE_WALK, 32 + 5, data, status);
     check_value(data, tables.walk[32 + 5], "walk entry written during a calibration");
 
+    run_abort_edges();
+
     // Test mode forces the laser outputs low and clocks the link domain, and so ul_clk, from core_clk
     $display("%s: test mode", stamp_text());
     write_register(REGISTER_LASER, 32'h0000_0701);
@@ -1312,6 +1314,307 @@
     check(laser_en === 1'b1, "laser_en after test mode");
   endtask
 
+  // Shot edges around a frame abort, placed by cycles measured at the pins
+  longint drain_cycles = 0;
+  longint shot_latency = 0;
+  longint abort_latency = 0;
+  bit abort_latency_known = 1'b0;
+  int abort_return_offsets[5] = '{5, 30, 61, 97, 128};
+
+  typedef struct {
+    longint abort_edge;
+    longint offset;
+    longint first_shot_edge;
+    bit first_shot_due;
+    bit first_shot_fired;
+  } abort_result_t;
+
+  // Index of the first core edge after a coming time
+  function automatic longint edge_after_ps(longint time_ps);
+    return core_edge_count + (time_ps - core_edge_ps) / period_ps + 1;
+  endfunction
+
+  task automatic wait_edge(longint edge_index);
+    while (core_edge_count < edge_index)
+      @(posedge core_clk);
+  endtask
+
+  // Raise shot_sync half a cycle before the edge that first samples it and hold it for 4 cycles
+  task automatic drive_shot_edge(longint capture_edge, string what);
+    longint rise_ps;
+    rise_ps = edge_time_ps(capture_edge) - period_ps / 2;
+    if (rise_ps <= now_ps()) begin
+      fail($sformatf("%s: shot edge for core edge %0d comes too late to place", what, capture_edge));
+      return;
+    end
+    wait_until_ps(rise_ps);
+    shot_sync = 1'b1;
+    wait_until_ps(edge_time_ps(capture_edge + 4) - period_ps / 2);
+    shot_sync = 1'b0;
+  endtask
+
+  // Wait until every launch up to the given edge has been observed, and report whether the laser fired
+  task automatic watch_fire(int fires_before, longint last_edge, output bit fired);
+    while (fires_seen == fires_before && core_edge_count <= last_edge)
+      @(posedge core_clk);
+    fired = fires_seen != fires_before;
+  endtask
+
+  task automatic wait_frame_done(longint rise_before, int limit, string what, output longint rise);
+    for (int i = 0; i < limit && frame_done_rise_edge == rise_before; i++)
+      @(posedge core_clk);
+    rise = frame_done_rise_edge;
+    if (rise == rise_before)
+      fail($sformatf("%s: frame_done did not rise within %0d cycles", what, limit));
+  endtask
+
+  task automatic wait_host_idle(string what);
+    for (int i = 0; i < 2000 && host_completed != host_requests; i++)
+      #20;
+    if (host_completed != host_requests)
+      fail($sformatf("%s: downlink transfer did not finish in 40 us", what));
+  endtask
+
+  // Find a dl_clk rising edge whose next rising edge lies in the middle of a core cycle. The packet launched on
+  // that next edge then crosses into the core domain at the same point of its path every time, so the abort takes
+  // effect a fixed number of cycles after it.
+  task automatic align_link_edge(string what, output longint launch_ps);
+    longint phase;
+    bit aligned;
+    aligned = 1'b0;
+    for (int i = 0; i < 4000 && !aligned; i++) begin
+      @(posedge dl_clk);
+      launch_ps = now_ps() + link_period_ps;
+      phase = (launch_ps - core_edge_ps) % period_ps;
+      aligned = phase >= period_ps / 2 - 50 && phase <= period_ps / 2 + 50;
+    end
+    if (!aligned)
+      fail($sformatf("%s: no dl_clk edge in the middle of a core cycle within 4000 link cycles", what));
+    #1;
+  endtask
+
+  // Read SHOT_COUNT during the readout, take the histogram frame the moment its CRC is in, send the next frame
+  // start at once if asked, and then check the register's readback
+  task automatic close_aborted_frame(int shots, string what, bit start_next);
+    readback_t value;
+    bit received;
+    word_queue_t frame;
+    send_packet(register_read_packet(REGISTER_SHOT_COUNT));
+    for (int i = 0; i < 200_000 && histogram_frames.size() == 0; i++)
+      #1;
+    check_histogram_frame(shots, 1'b1, what, frame);
+    if (start_next)
+      send_packet(frame_start_packet());
+    wait_readback(value, received);
+    check(received && value.source == 0 && value.status == 0 && value.address == REGISTER_SHOT_COUNT,
+          $sformatf("%s: readback of SHOT_COUNT missing or wrong", what));
+    check_value(value.data, {16'd0, 16'(shots)}, $sformatf("SHOT_COUNT after the %s", what));
+    if (start_next) begin
+      wait_status(32'h02, 32'h02, 20, $sformatf("frame start after the %s", what));
+      for (int c = 0; c < CHANNELS; c++)
+        frontend[c].clear_counters();
+      expected.clear();
+      model_acquiring = 1'b1;
+    end
+  endtask
+
+  // One aborted frame: an optional first shot with returns, then an abort launched on an aligned link edge, with
+  // an optional shot edge placed at the given offset from the cycle in which the abort takes effect
+  task automatic abort_frame(bit early_shot, bit placed, int wanted, string what, bit start_next,
+                             output abort_result_t result);
+    longint capture;
+    longint launch_ps;
+    longint predicted;
+    longint shot_edge;
+    longint rise;
+    longint rise_before;
+    int fires_before;
+    int shots;
+    bit fired;
+    bit due;
+    result.first_shot_due = 1'b0;
+    result.first_shot_fired = 1'b0;
+    result.first_shot_edge = 0;
+    result.offset = 0;
+    shots = 0;
+    rise_before = frame_done_rise_edge;
+
+    // Take the first shot at once, with returns inside its window
+    if (early_shot) begin
+      fires_before = fires_seen;
+      capture = core_edge_count + 2;
+      drive_shot_edge(capture, what);
+      watch_fire(fires_before, capture + shot_latency + 2, fired);
+      check(fired && fire_edge == capture + shot_latency,
+            $sformatf("%s: first shot gave no laser fire at edge %0d", what, capture + shot_latency));
+      result.first_shot_due = 1'b1;
+      result.first_shot_fired = fired;
+      result.first_shot_edge = capture + shot_latency;
+      shots++;
+      foreach (abort_return_offsets[i])
+        pulse(1, edge_time_ps(result.first_shot_edge + abort_return_offsets[i]) + random_phase_ps(),
+              2000 + $urandom_range(0, 18000));
+      pulse(3, edge_time_ps(result.first_shot_edge + 40) + random_phase_ps(), 6000);
+      wait_edge(result.first_shot_edge + 180);
+      check_value(last_fire_cycles, 7, $sformatf("%s: laser_fire length of the first shot", what));
+    end
+
+    // Launch the abort on an aligned dl_clk edge
+    wait_host_idle(what);
+    align_link_edge(what, launch_ps);
+    predicted = edge_after_ps(launch_ps) + abort_latency;
+    fork
+      send_packet(register_write_packet(REGISTER_CONTROL, 32'h4));
+    join_none
+    wait_until_ps(launch_ps + 4800);
+    check(dl_frame === 1'b1, $sformatf("%s: abort packet not launched on the aligned dl_clk edge", what));
+
+    // Place the shot edge so that its fire would launch at the wanted edge
+    fires_before = fires_seen;
+    shot_edge = predicted + wanted;
+    if (placed) begin
+      drive_shot_edge(shot_edge - shot_latency, what);
+      if (!early_shot)
+        result.first_shot_edge = shot_edge;
+    end
+
+    // Returns after the abort must not count
+    if (placed) begin
+      wait_edge(predicted + 3);
+      model_acquiring = 1'b0;
+      pulse(1, edge_time_ps(predicted + 12) + random_phase_ps(), 3000);
+      pulse(1, edge_time_ps(predicted + 40) + random_phase_ps(), 6000);
+    end
+
+    wait_host_idle(what);
+    wait_frame_done(rise_before, 4000, what, rise);
+    result.abort_edge = rise - drain_cycles;
+    if (!abort_latency_known)
+      $display("%s: %s: abort takes effect %0d cycles after the first core edge after its launch", stamp_text(),
+               what, result.abort_edge - predicted);
+    abort_latency = abort_latency + result.abort_edge - predicted;
+    abort_latency_known = 1'b1;
+
+    // Judge the placed edge by the offset that it hit
+    if (placed) begin
+      result.offset = shot_edge - result.abort_edge;
+      $display("%s: %s: abort at edge %0d (frame_done at %0d), shot edge for edge %0d, offset %0d", stamp_text(),
+               what, result.abort_edge, rise, shot_edge, result.offset);
+      watch_fire(fires_before, shot_edge + 2, fired);
+      due = result.offset < 0;
+      if (!early_shot) begin
+        result.first_shot_due = due;
+        result.first_shot_fired = fired;
+      end
+      if (due) begin
+        check(fired && fire_edge == shot_edge,
+              $sformatf("%s: shot edge %0d cycle(s) before the abort gave no laser fire at edge %0d", what,
+                        -result.offset, shot_edge));
+        wait_edge(shot_edge + 12);
+        check_value(last_fire_cycles, 7, $sformatf("%s: laser_fire length", what));
+        shots++;
+      end else if (result.offset == 0)
+        check(!fired, $sformatf("%s: shot edge in the cycle of the abort fired the laser at edge %0d", what,
+                                fire_edge));
+      else
+        check(!fired, $sformatf("%s: shot edge %0d cycle(s) after the abort fired the laser at edge %0d", what,
+                                result.offset, fire_edge));
+    end
+    close_aborted_frame(shots, what, start_next);
+  endtask
+
+  // Shot edges one cycle before, in and one cycle after the cycle in which a frame abort takes effect, each followed
+  // by a frame started as soon as the aborted frame's CRC is in
+  task automatic run_abort_edges();
+    longint capture;
+    longint rise;
+    longint rise_before;
+    longint pending_abort;
+    int fires_before;
+    int wanted[3];
+    string names[3];
+    string pending_name;
+    bit pending;
+    bit fired;
+    word_queue_t frame;
+    abort_result_t result;
+    set_deadline_us(1500);
+    wanted = '{0, -1, 1};
+    names = '{"in the abort's cycle", "one cycle before the abort", "one cycle after the abort"};
+    $display("%s: shot edges around a frame abort", stamp_text());
+    write_register(REGISTER_FLAGS, 32'h1F);
+    set_channel_enable(8'h02);
+    write_register(REGISTER_LASER, 32'h0000_0701);
+    write_register(REGISTER_SHOTS_PER_FRAME, 1);
+    set_range(100);
+
+    // Measure the shot latency and the drain on a frame that ends after its one window
+    start_frame();
+    fires_before = fires_seen;
+    rise_before = frame_done_rise_edge;
+    capture = core_edge_count + 3;
+    drive_shot_edge(capture, "drain calibration");
+    watch_fire(fires_before, capture + 16, fired);
+    if (!fired) begin
+      fail("drain calibration: shot_sync gave no laser fire, so no shot edge can be placed");
+      return;
+    end
+    shot_latency = fire_edge - capture;
+    foreach (abort_return_offsets[i])
+      if (abort_return_offsets[i] < 64)
+        pulse(1, edge_time_ps(fire_edge + abort_return_offsets[i]) + random_phase_ps(),
+              2000 + $urandom_range(0, 8000));
+    wait_frame_done(rise_before, 2000, "drain calibration", rise);
+
+    // The window's last cycle starts at edge fire + RANGE_CYCLES - 1, so its end is seen in the next cycle and the
+    // drain starts on the edge after that, as it starts on the edge after the cycle in which an abort is seen
+    drain_cycles = rise - (fire_edge + range_cycles + 1);
+    $display("%s: laser fire %0d cycles after the edge that first samples shot_sync", stamp_text(), shot_latency);
+    $display("%s: frame_done %0d cycles after the drain starts", stamp_text(), drain_cycles);
+    check(shot_latency >= 2 && shot_latency <= 8 && drain_cycles > 0 && drain_cycles < 1000,
+          $sformatf("drain calibration: shot latency %0d and drain %0d cycles out of range", shot_latency,
+                    drain_cycles));
+    check_histogram_frame(1, 1'b0, "frame of the drain calibration", frame);
+    expect_register(REGISTER_SHOT_COUNT, 32'h0000_0001, "SHOT_COUNT after the drain calibration");
+
+    // A window longer than the way from one abort to the next frame's first shot
+    write_register(REGISTER_SHOTS_PER_FRAME, 2);
+    set_range(20000);
+    start_frame();
+    abort_frame(1'b1, 1'b0, 0, "abort latency calibration", 1'b1, result);
+
+    // Each case, and the first shot of the frame after it
+    pending = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      string what;
+      what = k < 3 ? $sformatf("shot edge %s", names[k]) : "frame after the last case";
+      $display("%s: %s", stamp_text(), what);
+      if (k < 3)
+        abort_frame(wanted[k] > 0, 1'b1, wanted[k], what, 1'b1, result);
+      else
+        abort_frame(1'b1, 1'b0, 0, what, 1'b0, result);
+      if (pending) begin
+        check(result.first_shot_due,
+              $sformatf("frame after the shot edge %s has no first shot due to check", pending_name));
+        check(result.first_shot_fired,
+              $sformatf("first shot of the frame after the shot edge %s not taken", pending_name));
+        check(result.first_shot_edge - pending_abort < range_cycles,
+              $sformatf("shot edge %s: next first shot came %0d cycles after the abort, beyond RANGE_CYCLES",
+                        pending_name, result.first_shot_edge - pending_abort));
+        $display("%s: first shot of the next frame %0d cycles after the abort", stamp_text(),
+                 result.first_shot_edge - pending_abort);
+      end
+      if (k < 3) begin
+        check(result.offset == wanted[k],
+              $sformatf("shot edge %s: placement missed, the edge fell at offset %0d from the abort's cycle",
+                        names[k], result.offset));
+        pending = 1'b1;
+        pending_abort = result.abort_edge;
+        pending_name = names[k];
+      end
+    end
+  endtask
+
   // Change the scan inputs and sample scan_out a quarter period after the rising edge, away from the
   // negative-edge flops at the head of a chain
   int shift_limit = 4096;
