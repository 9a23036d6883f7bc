Release 2.1: FLAGS.table_refused on a refused table read, STATUS.frame_active through readout, FLAGS read with
the events of its own cycle, and revision ID 0x54444302, with the testbench checks and the model's ID.
Applied by make to a copy of rtl/, model/ and tb/ under build/eco/src (eco/eco.mk).

--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -98,7 +98,7 @@
     localparam [7:0] ADDRESS_SHOT_COUNT = 8'h10;
     localparam [7:0] ADDRESS_LINK_ERRORS = 8'h11;
 
-    localparam [31:0] CHIP_ID = 32'h54444301;
+    localparam [31:0] CHIP_ID = 32'h54444302;
     localparam [15:0] READBACK_TYPE = 16'hA502;
 
     localparam [1:0] STATE_READY = 2'd0;
@@ -123,7 +123,7 @@
     wire       acquisition_address = (address >= ADDRESS_CHANNEL_ENABLE) & (address <= ADDRESS_CAL_CONTROL);
     wire       acquisition_write = register_write & acquisition_address & ~locked;
     wire       register_refused = register_write & acquisition_address & locked;
-    wire       table_refused = table_store & locked;
+    wire       table_refused = (table_store | table_fetch) & locked;
 
     // Accept a command only when the previous one has been taken in
     assign command_ready = (state == STATE_READY) & ~command_valid;
@@ -341,14 +341,16 @@
         end
     end
 
-    // Read a register
+    // Read a register. FLAGS shows this cycle's events too, since they reach the flags a cycle later and
+    // a read taken two cycles after a refused start must see the refusal.
     reg [31:0] register_value;
+    wire [4:0] flags_now = flags | flag_set;
 
     always @(*) begin
         case (address)
             ADDRESS_ID: register_value = CHIP_ID;
-            ADDRESS_STATUS: register_value = {walk_valid, trail_valid, lead_valid, 3'd0, clearing, readout, calibrating, running, idle};
-            ADDRESS_FLAGS: register_value = {27'd0, flags};
+            ADDRESS_STATUS: register_value = {walk_valid, trail_valid, lead_valid, 3'd0, clearing, readout, calibrating, running | readout, idle};
+            ADDRESS_FLAGS: register_value = {27'd0, flags_now};
             ADDRESS_CAL_INCOMPLETE: register_value = {16'd0, calibration_incomplete};
             ADDRESS_CHANNEL_ENABLE: register_value = {24'd0, channel_enable};
             ADDRESS_LASER: register_value = {16'd0, fire_cycles, 7'd0, laser_enable};
diff --git a/model/tdc_reference_pkg.sv b/model/tdc_reference_pkg.sv
index c20cd6a..f2f63ba 100644
--- a/model/tdc_reference_pkg.sv
+++ b/model/tdc_reference_pkg.sv
@@ -46,7 +46,7 @@ package tdc_reference_pkg;
   localparam logic [7:0] REGISTER_SHOT_COUNT = 8'h10;
   localparam logic [7:0] REGISTER_LINK_ERRORS = 8'h11;
 
-  localparam logic [31:0] CHIP_ID = 32'h54444301;
+  localparam logic [31:0] CHIP_ID = 32'h54444302;
 
   // STATUS and FLAGS bits
   localparam int STATUS_BANKS_CLEAR = 0;
diff --git a/tb/tdc_chip_bench.sv b/tb/tdc_chip_bench.sv
index 4d02490..c992165 100644
--- a/tb/tdc_chip_bench.sv
+++ b/tb/tdc_chip_bench.sv
@@ -947,8 +947,8 @@ module tdc_chip_bench;
     digits = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
     check_value(crc8(digits), 8'hF4, "model CRC-8 check value");
     id_frame = readback_frame(8'h00, 8'h00, 16'h0000, CHIP_ID);
-    check_value(id_frame[5], 16'h3B82, "model readback CRC high word");
-    check_value(id_frame[6], 16'hDA49, "model readback CRC low word");
+    check_value(id_frame[5], 16'h36C1, "model readback CRC high word");
+    check_value(id_frame[6], 16'hFC90, "model readback CRC low word");
     check_value(frame_start_packet()[1], 8'h1B, "model frame start CRC");
     check_value(register_read_packet(8'h00)[2], 8'h2A, "model register read CRC");
     check_value(register_write_packet(8'h01, 32'h1)[6], 8'h4C, "model register write CRC");
@@ -998,7 +998,7 @@ module tdc_chip_bench;
     $display("%s: register read and write", stamp_text());
     expect_register(REGISTER_ID, CHIP_ID, "ID");
     check(same_words(last_readback_words, readback_frame(8'h00, 8'h00, 16'h0000, CHIP_ID)),
-          "ID readback frame is not A502 0000 0000 5444 4301 3B82 DA49");
+          "ID readback frame is not A502 0000 0000 5444 4302 36C1 FC90");
     write_register(REGISTER_CHANNEL_ENABLE, 32'hFFFF_FF5A);
     expect_register(REGISTER_CHANNEL_ENABLE, 32'h5A, "CHANNEL_ENABLE after a write");
     write_register(REGISTER_WINDOW_START_PS, 32'h8765_4321);
@@ -1343,8 +1343,13 @@ module tdc_chip_bench;
     read_table(TABLE_WALK, 32 + 5, data, status);
     check_value(data, tables.walk[32 + 5], "walk entry written during a calibration");
 
+    // Requests at the edges of frame and calibration phases
+    run_frame_requests();
+    run_sweep_requests();
+
     // Abort placement at the run's link offset, then at the exact ratio
     run_abort_edges();
+    run_last_window_aborts();
     set_link_offset(0);
     run_abort_edges();
     set_link_offset(link_offset_ppm);
@@ -1750,6 +1755,355 @@ module tdc_chip_bench;
     end
   endtask
 
+  // Frame aborts at the close of the last shot window
+  localparam int LAST_WINDOW_RANGE = 16;
+
+  // Frame of two shots whose last window is placed against an aligned abort. The window is open through edge
+  // fire + RANGE_CYCLES, and the frame completes in the cycle that ends one edge later, so the abort takes effect
+  // at edge fire + RANGE_CYCLES + offset. An abort that is ignored leaves frame_done where completion puts it.
+  task automatic abort_last_window(int offset, bit aborted, string what);
+    longint launch_ps;
+    longint predicted;
+    longint capture;
+    longint last_fire;
+    longint rise_before;
+    longint rise;
+    longint rise_wanted;
+    int fires_before;
+    bit fired;
+    word_queue_t frame;
+    $display("%s: %s", stamp_text(), what);
+    start_frame();
+    rise_before = frame_done_rise_edge;
+
+    // Take the first shot at once, with a return inside its window
+    fires_before = fires_seen;
+    capture = core_edge_count + 2;
+    drive_shot_edge(capture, what);
+    watch_fire(fires_before, capture + shot_latency + 2, fired);
+    check(fired && fire_edge == capture + shot_latency,
+          $sformatf("%s: first shot gave no laser fire at edge %0d", what, capture + shot_latency));
+    pulse(1, edge_time_ps(fire_edge + 5) + random_phase_ps(), 3000);
+    wait_edge(fire_edge + range_cycles + 4);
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
+    // Fire the last shot so that its window ends at the wanted offset from the abort
+    last_fire = predicted - range_cycles - offset;
+    fires_before = fires_seen;
+    drive_shot_edge(last_fire - shot_latency, what);
+    watch_fire(fires_before, last_fire + 2, fired);
+    check(fired && fire_edge == last_fire, $sformatf("%s: last shot gave no laser fire at edge %0d", what, last_fire));
+    pulse(1, edge_time_ps(last_fire + 5) + random_phase_ps(), 3000);
+    wait_edge(predicted + 3);
+    model_acquiring = 1'b0;
+
+    // Aborted frames drain from the abort, a complete frame from the cycle after its last window
+    wait_host_idle(what);
+    wait_frame_done(rise_before, 400, what, rise);
+    rise_wanted = (aborted ? predicted : last_fire + range_cycles + 1) + drain_cycles;
+    $display("%s: %s: last window open through edge %0d, abort at edge %0d, frame_done at %0d", stamp_text(), what,
+             last_fire + range_cycles, predicted, rise);
+    check_value(rise, rise_wanted, $sformatf("%s: frame_done rise edge", what));
+    check_histogram_frame(2, aborted, what, frame);
+    if (frame.size() > HEADER_WORDS) begin
+      check_value(frame[3] & 16'h1, aborted, $sformatf("%s: status bit 0", what));
+      check_value(frame[2], 2, $sformatf("%s: shots_taken", what));
+    end
+    expect_register(REGISTER_SHOT_COUNT, 32'h0000_0002, $sformatf("SHOT_COUNT after the %s", what));
+  endtask
+
+  // Aborts one cycle before, in and one cycle after the last open cycle of the frame's last window, placed with
+  // the abort series' latency and launch phase
+  task automatic run_last_window_aborts();
+    set_deadline_us(600);
+    $display("%s: frame aborts at the close of the last shot window", stamp_text());
+    write_register(REGISTER_SHOTS_PER_FRAME, 2);
+    set_range(LAST_WINDOW_RANGE);
+    abort_last_window(-1, 1'b1, "abort one cycle before the last window's last open cycle");
+    abort_last_window(0, 1'b1, "abort in the last window's last open cycle");
+    abort_last_window(1, 1'b0, "abort in the cycle after the last window closes");
+  endtask
+
+  // Requests that meet a frame's phases or the bank sweep after a calibration
+  localparam int SWEEP_PROBE_READS = 24;
+  localparam int SWEEP_READ_GAP = 4;
+
+  // Model side of an accepted frame start
+  function automatic void model_start_frame();
+    for (int c = 0; c < CHANNELS; c++)
+      frontend[c].clear_counters();
+    expected.clear();
+    model_acquiring = 1'b1;
+  endfunction
+
+  // Take the next readbacks in arrival order
+  task automatic take_readbacks(int count, string what, output readback_t values[$]);
+    readback_t value;
+    bit received;
+    values.delete();
+    for (int i = 0; i < count; i++) begin
+      wait_readback(value, received);
+      if (!received) begin
+        fail($sformatf("%s: %0d of %0d readbacks arrived", what, i, count));
+        return;
+      end
+      values.push_back(value);
+    end
+  endtask
+
+  // Send packets back to back, each followed by the same gap, without waiting for their readbacks
+  task automatic send_series(byte_queue_t packets[$], int gap_cycles);
+    foreach (packets[i]) begin
+      logic [3:0] nibbles[$];
+      append_nibbles(nibbles, packets[i]);
+      send_nibbles(nibbles, gap_cycles);
+    end
+  endtask
+
+  function automatic void check_register_answer(readback_t value, logic [7:0] address, logic [31:0] mask,
+                                                logic [31:0] want, string what);
+    check(value.source == 0 && value.status == 0 && value.address == address,
+          $sformatf("%s: readback of register 0x%02h wrong: source %0d status %0d address 0x%0h", what, address,
+                    value.source, value.status, value.address));
+    check_value(value.data & mask, want & mask, what);
+  endfunction
+
+  // Clear FLAGS, then read a lead entry with no refused write before it
+  task automatic expect_refused_table_read(string what);
+    logic [31:0] data;
+    logic [7:0] status;
+    write_register(REGISTER_FLAGS, 32'h1F);
+    expect_flags(32'h0, $sformatf("FLAGS cleared %s", what));
+    read_table(TABLE_LEAD, 64 + 9, data, status);
+    check_value(status, 1, $sformatf("status of a table read %s", what));
+    check_value(data, 0, $sformatf("data of a table read %s", what));
+    expect_flags(32'h4, $sformatf("FLAGS after a table read %s", what));
+  endtask
+
+  // While frame_done is high, read STATUS and queue three commands behind that read. The readback waits for the
+  // histogram frame's CRC, so the three are taken back to back once the readout ends.
+  task automatic queue_behind_readout(longint rise_before, byte_queue_t commands[$], string what);
+    longint rise;
+    wait_frame_done(rise_before, 2000, what, rise);
+    readbacks.delete();
+    send_packet(register_read_packet(REGISTER_STATUS));
+    foreach (commands[i])
+      send_packet(commands[i]);
+    #1000;
+    check(frame_done === 1'b1, $sformatf("%s: the readout ended before the queued commands arrived", what));
+  endtask
+
+  // Check the queued read of STATUS and the FLAGS read that closes the queue
+  task automatic check_queued_answers(logic [31:0] flags, string what);
+    readback_t values[$];
+    take_readbacks(2, what, values);
+    if (values.size() < 2)
+      return;
+    check_register_answer(values[0], REGISTER_STATUS, 32'h1F, 32'h0A, $sformatf("STATUS during the readout %s",
+                                                                                what));
+    check_register_answer(values[1], REGISTER_FLAGS, 32'hFFFF_FFFF, flags, $sformatf("FLAGS %s", what));
+  endtask
+
+  // STATUS in each phase of a frame, table reads refused in the shots phase, and commands taken back to back at
+  // the end of a readout, each of which must see the effect of the one before it
+  task automatic run_frame_requests();
+    logic [31:0] data;
+    word_queue_t frame;
+    longint rise_before;
+    byte_queue_t commands[$];
+    set_deadline_us(1000);
+
+    // Frame held in its shots phase with no channel enabled
+    $display("%s: table read refused in the shots phase", stamp_text());
+    set_channel_enable(8'h00);
+    write_register(REGISTER_SHOTS_PER_FRAME, 1);
+    start_frame();
+    expect_register_bits(REGISTER_STATUS, 32'h1F, 32'h02, "STATUS in the shots phase");
+    expect_refused_table_read("in the shots phase");
+    write_register(REGISTER_FLAGS, 32'h1F);
+    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_000C, "CAL_INCOMPLETE before the queued calibration");
+
+    // Abort, and read STATUS before frame_done rises
+    rise_before = frame_done_rise_edge;
+    write_register(REGISTER_CONTROL, 32'h4);
+    read_register(REGISTER_STATUS, data);
+    check(frame_done_rise_edge == rise_before && frame_done === 1'b0,
+          "STATUS read after an abort was answered after frame_done rose");
+    check_value(data & 32'h1F, 32'h02, "STATUS while an aborted frame drains");
+
+    // Two calibration starts behind a read in the readout; the second is refused
+    $display("%s: calibration starts queued behind a read in the readout", stamp_text());
+    commands = '{register_write_packet(REGISTER_CONTROL, 32'h1), register_write_packet(REGISTER_CONTROL, 32'h1),
+                 register_read_packet(REGISTER_FLAGS)};
+    queue_behind_readout(rise_before, commands, "behind the aborted frame");
+    check_histogram_frame(0, 1'b1, "aborted frame of no shot", frame);
+    check_queued_answers(32'h1, "after a calibration start refused behind an accepted one");
+
+    // A calibration with no channel enabled ends by itself and clears CAL_INCOMPLETE, which shows that the first
+    // start was accepted
+    wait_status(32'h1F, 32'h01, 20, "idle after the queued calibration");
+    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0, "CAL_INCOMPLETE after the queued calibration");
+
+    // Frame of no shots on channel 1, whose tables are valid, read in its drain
+    $display("%s: frames of no shots with starts queued behind a read", stamp_text());
+    write_register(REGISTER_FLAGS, 32'h1F);
+    set_channel_enable(8'h02);
+    write_register(REGISTER_SHOTS_PER_FRAME, 0);
+    rise_before = frame_done_rise_edge;
+    model_start_frame();
+    send_packet(frame_start_packet());
+    read_register(REGISTER_STATUS, data);
+    check(frame_done_rise_edge == rise_before && frame_done === 1'b0,
+          "STATUS read after a frame start of no shots was answered after frame_done rose");
+    check_value(data & 32'h1F, 32'h02, "STATUS while a frame of no shots drains");
+
+    // Two frame starts behind a read in the readout; the first starts the next frame
+    commands = '{frame_start_packet(), frame_start_packet(), register_read_packet(REGISTER_FLAGS)};
+    queue_behind_readout(rise_before, commands, "behind a frame of no shots");
+    rise_before = frame_done_rise_edge;
+    check_histogram_frame(0, 1'b0, "frame of no shots", frame);
+    model_start_frame();
+    check_queued_answers(32'h1, "after a frame start refused behind an accepted one");
+
+    // Calibration start and abort behind a read in the readout of that next frame
+    write_register(REGISTER_FLAGS, 32'h1F);
+    commands = '{register_write_packet(REGISTER_CONTROL, 32'h1), register_write_packet(REGISTER_CONTROL, 32'h2),
+                 register_read_packet(REGISTER_FLAGS)};
+    queue_behind_readout(rise_before, commands, "behind the frame started from the queue");
+    check_histogram_frame(0, 1'b0, "frame started from the queue", frame);
+    check_queued_answers(32'h10, "after a calibration abort queued behind the calibration start");
+    wait_status(32'h1F, 32'h01, 20, "idle after the queued calibration abort");
+    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_000C, "CAL_INCOMPLETE after the queued calibration abort");
+    check(histogram_frames.size() == 0, "a refused frame start gave a histogram frame");
+  endtask
+
+  // Start a calibration on channel 1, which gets no hits and so runs until it is aborted
+  task automatic start_idle_calibration(string what);
+    write_register(REGISTER_CONTROL, 32'h1);
+    wait_status(32'h1F, 32'h04, 10, what);
+  endtask
+
+  // Abort the running calibration and send STATUS reads at a fixed spacing behind the abort, then the tail
+  // packets back to back. Each read takes 8 link cycles, more than its readback, so that no command waits.
+  task automatic abort_calibration_series(int reads, byte_queue_t tail[$], int tail_answers, string what,
+                                          output readback_t values[$]);
+    byte_queue_t packets[$];
+    readbacks.delete();
+    packets.push_back(register_write_packet(REGISTER_CONTROL, 32'h2));
+    for (int i = 0; i < reads; i++)
+      packets.push_back(register_read_packet(REGISTER_STATUS));
+    send_series(packets, SWEEP_READ_GAP);
+    send_series(tail, 1);
+    take_readbacks(reads + tail_answers, what, values);
+  endtask
+
+  // Requests during the bank sweep that ends a calibration: STATUS shows clearing alone, acquisition writes and
+  // table reads are accepted, and frame and calibration starts are refused
+  task automatic run_sweep_requests();
+    readback_t values[$];
+    byte_queue_t tail[$];
+    string states;
+    int sweep_first;
+    int sweep_end;
+    int phase;
+    int slot;
+    bit ordered;
+    logic [31:0] range_written;
+    set_deadline_us(300);
+
+    // Probe the sweep with reads behind an abort
+    $display("%s: table read refused during a calibration, STATUS through the end of the calibration",
+             stamp_text());
+    write_register(REGISTER_FLAGS, 32'h1F);
+    start_idle_calibration("calibration for the sweep probe");
+    expect_refused_table_read("during a calibration");
+    write_register(REGISTER_FLAGS, 32'h1F);
+    tail.delete();
+    abort_calibration_series(SWEEP_PROBE_READS, tail, 0, "sweep probe", values);
+    sweep_first = -1;
+    sweep_end = -1;
+    phase = 0;
+    ordered = 1'b1;
+    states = "";
+    foreach (values[i]) begin
+      logic [4:0] state;
+      state = values[i].data[4:0];
+      states = {states, $sformatf(" %02h", state)};
+      if (state == 5'h10 && phase == 0)
+        sweep_first = i;
+      if (state == 5'h01 && phase == 1)
+        sweep_end = i;
+      if (state == 5'h10 && phase <= 1)
+        phase = 1;
+      else if (state == 5'h01 && phase >= 1)
+        phase = 2;
+      else if (!(state == 5'h04 && phase == 0))
+        ordered = 1'b0;
+    end
+    $display("%s: STATUS every 8 link cycles after the abort:%s", stamp_text(), states);
+    check(ordered && values.size() == SWEEP_PROBE_READS,
+          $sformatf("STATUS after a calibration abort is not calibrating, then clearing, then idle:%s", states));
+    check(sweep_first >= 0 && sweep_end - sweep_first >= 5,
+          $sformatf("sweep probe: clearing seen in reads %0d to %0d, too few to place requests", sweep_first,
+                    sweep_end - 1));
+    wait_status(32'h1F, 32'h01, 20, "idle after the sweep probe");
+    if (sweep_first < 0 || sweep_end - sweep_first < 5)
+      return;
+
+    // Write, table read and frame start between two STATUS reads that both fall in the sweep. The first is
+    // placed one read after the first one that saw the sweep in the probe, to allow for the phase of the link.
+    $display("%s: write, table read and frame start during the sweep", stamp_text());
+    slot = sweep_first + 1;
+    range_written = 32'h0000_0141;
+    write_register(REGISTER_FLAGS, 32'h1F);
+    start_idle_calibration("calibration for the sweep accesses");
+    tail = '{register_write_packet(REGISTER_RANGE_CYCLES, range_written),
+             table_read_packet(TABLE_LEAD, 64 + 40), frame_start_packet(), register_read_packet(REGISTER_STATUS)};
+    abort_calibration_series(slot + 1, tail, 2, "sweep accesses", values);
+    if (values.size() == slot + 3) begin
+      check_register_answer(values[slot], REGISTER_STATUS, 32'h1F, 32'h10, "STATUS before the accesses in the sweep");
+      check_register_answer(values[slot + 2], REGISTER_STATUS, 32'h1F, 32'h10,
+                            "STATUS after the accesses in the sweep");
+      check(values[slot + 1].source == TABLE_LEAD + 1 && values[slot + 1].address == 64 + 40,
+            $sformatf("readback of a table read in the sweep wrong: source %0d index 0x%0h",
+                      values[slot + 1].source, values[slot + 1].address));
+      check_value(values[slot + 1].status, 0, "status of a table read in the sweep");
+      check_value(values[slot + 1].data, tables.read(TABLE_LEAD, 64 + 40), "lead entry read in the sweep");
+    end
+    wait_status(32'h1F, 32'h01, 20, "idle after the sweep accesses");
+    expect_flags(32'h11, "FLAGS after a write, a table read and a frame start in the sweep");
+    expect_register(REGISTER_RANGE_CYCLES, range_written, "RANGE_CYCLES written in the sweep");
+    range_cycles = range_written;
+    check(histogram_frames.size() == 0 && frame_done === 1'b0, "a frame start in the sweep started a frame");
+
+    // Calibration start between two STATUS reads in the sweep
+    $display("%s: calibration start during the sweep", stamp_text());
+    write_register(REGISTER_FLAGS, 32'h1F);
+    start_idle_calibration("calibration for the sweep's calibration start");
+    tail = '{register_write_packet(REGISTER_CONTROL, 32'h1), register_read_packet(REGISTER_STATUS)};
+    abort_calibration_series(slot + 1, tail, 1, "calibration start in the sweep", values);
+    if (values.size() == slot + 2) begin
+      check_register_answer(values[slot], REGISTER_STATUS, 32'h1F, 32'h10,
+                            "STATUS before the calibration start in the sweep");
+      check_register_answer(values[slot + 1], REGISTER_STATUS, 32'h1F, 32'h10,
+                            "STATUS after the calibration start in the sweep");
+    end
+    expect_flags(32'h11, "FLAGS after a calibration start in the sweep");
+
+    // A start that was taken would leave a calibration running, so abort it before waiting for idle
+    write_register(REGISTER_CONTROL, 32'h2);
+    wait_status(32'h1F, 32'h01, 20, "idle after the calibration start in the sweep");
+  endtask
+
   // Change the scan inputs and sample scan_out a quarter period after the rising edge, away from the
   // negative-edge flops at the head of a chain
   int shift_limit = 4096;
