// Chip-level testbench
`timescale 1ns/1ps

module tdc_chip_bench;
  import tdc_reference_pkg::*;

  // Chip ports
  logic [7:0] hit = 8'h00;
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic shot_sync = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  logic [3:0] dl_data = 4'h0;
  logic dl_clk = 1'b0;
  logic dl_frame = 1'b0;
  wire laser_fire;
  wire laser_en;
  wire frame_done;
  wire [7:0] ul_data;
  wire ul_clk;
  wire ul_frame;
  wire [3:0] scan_out;

  tdc_chip dut (
    .hit(hit),
    .laser_fire(laser_fire),
    .laser_en(laser_en),
    .scan_in(scan_in),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .shot_sync(shot_sync),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .frame_done(frame_done),
    .ul_data(ul_data),
    .ul_clk(ul_clk),
    .ul_frame(ul_frame),
    .dl_data(dl_data),
    .dl_clk(dl_clk),
    .dl_frame(dl_frame),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.51;
  longint period_ps = 8510;
  longint core_high_ps = 4255;
  longint link_period_ps = 20000;
  int link_offset_ppm = 0;
  bit settings_ready = 1'b0;

  // Check results and the watchdog's deadline
  int error_count = 0;
  int check_count = 0;
  longint deadline_ps = 64'd10_000_000_000;

  // Time in ps; $realtime goes through a variable, because the simulator reads it as whole ns inside a
  // cast or conversion. $rtoi returns 32 bits and wraps after 2.147 ms, so the rounded value is cast instead.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'($floor(now_ns * 1000.0 + 0.5));
  endfunction

  task automatic wait_until_ps(longint target);
    longint delta;
    delta = target - now_ps();
    if (delta > 0)
      #(real'(delta) / 1000.0);
  endtask

  function automatic string stamp_text();
    return $sformatf("%0.3f us", real'(now_ps()) / 1_000_000.0);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("%s: ERROR: %s", stamp_text(), message);
  endfunction

  // Deadline of the watchdog, from now
  function automatic void set_deadline_us(longint microseconds);
    deadline_ps = now_ps() + microseconds * 1_000_000;
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void check_value(longint got, longint want, string what);
    check_count++;
    if (got != want)
      fail($sformatf("%s: expected 0x%0h (%0d), chip gave 0x%0h (%0d)", what, want, want, got, got));
  endfunction

  task automatic finish_run();
    $display("%s: %0d checks, %0d failed", stamp_text(), check_count, error_count);
    if (check_count == 0)
      fail("no check was made");
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("test %s failed %0d checks", test_name, error_count);
    end
    $finish;
  endtask

  // Watchdog
  initial begin : watchdog
    forever begin
      #1000;
      if (now_ps() > deadline_ps) begin
        fail($sformatf("watchdog: test %s did not finish in time", test_name));
        finish_run();
      end
    end
  end

  // Core clock; the line nodes are recomputed 1 ps before every rising edge
  bit core_clock_enable = 1'b1;
  longint core_edge_count = 0;
  longint core_edge_ps = 0;
  longint next_core_edge_ps = 4000;

  always @(tdc_line_cells_pkg::sample_request)
    tdc_line_cells_pkg::update_all();

  initial begin : core_clock
    wait (settings_ready);
    forever begin
      wait_until_ps(next_core_edge_ps - 1);
      if (core_clock_enable) begin
        observe_edge();
        tdc_line_cells_pkg::request_sample(next_core_edge_ps);
        wait_until_ps(next_core_edge_ps);
        core_clk = 1'b1;
        core_edge_ps = next_core_edge_ps;
        core_edge_count++;
        wait_until_ps(next_core_edge_ps + core_high_ps);
        core_clk = 1'b0;
      end
      next_core_edge_ps += period_ps;
    end
  end

  // Time of a coming rising edge, while the clock keeps running
  function automatic longint edge_time_ps(longint edge_index);
    return core_edge_ps + (edge_index - core_edge_count) * period_ps;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait to the middle of the low half of a core cycle, away from the rising edge
  task automatic wait_mid_cycle();
    @(posedge core_clk);
    wait_until_ps(core_edge_ps + period_ps / 2 + period_ps / 8);
  endtask

  // Link clock from the host, asynchronous to the core: 50 MHz with an offset in ppm
  bit link_clock_enable = 1'b1;
  longint link_phase_ps = 3300;
  int link_ppm = 0;
  int link_ppm_next = 0;
  bit link_ppm_change = 1'b0;
  longint link_origin_ps = 0;
  longint link_half_count = 0;
  longint link_rise_index = 0;

  // Time of a half-period boundary, counted from the last change of offset. Each boundary is rounded to the ps
  // on its own, so the period stays exact over a run and the rounding never adds up.
  function automatic longint link_half_ps(longint index);
    longint divisor;
    divisor = 1_000_000 + link_ppm;
    return link_origin_ps + (index * 64'd10_000_000_000 + divisor / 2) / divisor;
  endfunction

  // A new offset takes effect on a rising edge, which starts the count again
  initial begin : link_clock
    wait (settings_ready);
    link_origin_ps = link_phase_ps;
    forever begin
      wait_until_ps(link_half_ps(link_half_count));
      if (link_half_count % 2 == 0) begin
        if (link_ppm_change) begin
          link_ppm = link_ppm_next;
          link_origin_ps = now_ps();
          link_half_count = 0;
          link_ppm_change = 1'b0;
        end
        link_rise_index = link_half_count;
        if (link_clock_enable)
          dl_clk = 1'b1;
      end else
        dl_clk = 1'b0;
      link_half_count++;
    end
  end

  // Time of the dl_clk rising edge that comes the given number of rising edges after the last one
  function automatic longint link_rise_ahead_ps(longint edges);
    return link_half_ps(link_rise_index + 2 * edges);
  endfunction

  function automatic real link_period_of(int ppm);
    return 2.0e10 / real'(1_000_000 + ppm);
  endfunction

  // Phases in the core cycle of the first rising edges at an offset; returns the widest gap between them
  function automatic longint link_phase_gap_ps(int ppm, int edges);
    longint phases[$];
    longint divisor;
    longint gap;
    divisor = 1_000_000 + ppm;
    for (longint k = 0; k < edges; k++)
      phases.push_back(((2 * k * 64'd10_000_000_000 + divisor / 2) / divisor) % period_ps);
    phases.sort();
    gap = phases[0] + period_ps - phases[phases.size() - 1];
    for (int i = 1; i < phases.size(); i++)
      if (phases[i] - phases[i - 1] > gap)
        gap = phases[i] - phases[i - 1];
    return gap;
  endfunction

  // Downlink driver
  function automatic real launch_delay();
    return real'($urandom_range(1000, 4500)) / 1000.0;
  endfunction

  // Send nibbles with dl_frame high; nibble 0 is a high nibble on a rising edge
  task automatic drive_nibbles(logic [3:0] nibbles[$], int gap_cycles);
    foreach (nibbles[i]) begin
      if (i % 2 == 0)
        @(posedge dl_clk);
      else
        @(negedge dl_clk);
      #(launch_delay());
      dl_data = nibbles[i];
      dl_frame = 1'b1;
    end
    if (nibbles.size() % 2 == 0)
      @(posedge dl_clk);
    else
      @(negedge dl_clk);
    #(launch_delay());
    dl_frame = 1'b0;
    dl_data = $urandom_range(0, 15);
    repeat (gap_cycles) @(posedge dl_clk);
  endtask

  function automatic void append_nibbles(ref logic [3:0] nibbles[$], input byte_queue_t bytes);
    foreach (bytes[i]) begin
      nibbles.push_back(bytes[i][7:4]);
      nibbles.push_back(bytes[i][3:0]);
    end
  endfunction

  // Host process: one downlink transfer at a time, and the readback that it asks for
  logic [3:0] host_nibbles[$];
  int host_gap = 1;
  bit host_wants_readback = 1'b0;
  int host_requests = 0;
  int host_completed = 0;
  bit host_answered = 1'b0;

  typedef struct {
    logic [7:0] source;
    logic [7:0] status;
    logic [15:0] address;
    logic [31:0] data;
  } readback_t;

  readback_t host_answer;

  task automatic host_transfer(logic [3:0] nibbles[$], int gap_cycles, bit wants_readback);
    wait (host_completed == host_requests);
    host_nibbles = nibbles;
    host_gap = gap_cycles;
    host_wants_readback = wants_readback;
    host_requests++;
    wait (host_completed == host_requests);
  endtask

  // A gap of one more rising edge leaves dl_frame low for two dl_clk cycles, the shortest gap allowed
  task automatic send_nibbles(logic [3:0] nibbles[$], int gap_cycles = 1);
    host_transfer(nibbles, gap_cycles, 1'b0);
  endtask

  task automatic send_packet(byte_queue_t bytes);
    logic [3:0] nibbles[$];
    append_nibbles(nibbles, bytes);
    host_transfer(nibbles, 1, 1'b0);
  endtask

  task automatic request_packet(byte_queue_t bytes);
    logic [3:0] nibbles[$];
    append_nibbles(nibbles, bytes);
    host_transfer(nibbles, 1, 1'b1);
  endtask

  initial begin : host_process
    forever begin
      wait (host_requests != host_completed);
      drive_nibbles(host_nibbles, host_gap);
      if (host_wants_readback)
        wait_readback(host_answer, host_answered);
      host_completed++;
    end
  end

  // Uplink receiver: each half-word is sampled in the middle of its ul_clk half-period
  logic [7:0] high_byte = 8'h00;
  logic high_frame = 1'b0;
  bit high_seen = 1'b0;
  word_queue_t receive_words;
  int receive_length = 0;
  int words_received = 0;
  int frames_received = 0;
  int cut_frames = 0;

  readback_t readbacks[$];
  word_queue_t histogram_frames[$];
  word_queue_t last_readback_words;

  bit receiver_enabled = 1'b0;
  bit word_cut = 1'b0;
  longint reset_fall_ps = -1_000_000;
  int ul_clk_edges = 0;
  int unstable_halves = 0;

  // Sample a half-period 1.05 ns after its edge, in its middle and 1.05 ns before its end; every change must lie
  // within 1.0 ns of the ul_clk edge that launches it
  task automatic sample_half(output logic [7:0] data, output logic frame);
    logic [7:0] early_data;
    logic [7:0] late_data;
    logic early_frame;
    logic late_frame;
    longint half_start_ps;
    half_start_ps = now_ps();
    #1.05;
    early_data = ul_data;
    early_frame = ul_frame;
    #3.95;
    data = ul_data;
    frame = ul_frame;
    #3.95;
    late_data = ul_data;
    late_frame = ul_frame;
    // An asynchronous reset may change the outputs at any time
    if (rst_n !== 1'b1 || reset_fall_ps >= half_start_ps - 10_000)
      word_cut = 1'b1;
    else if (receiver_enabled && (early_data !== data || late_data !== data || early_frame !== frame ||
                                  late_frame !== frame)) begin
      unstable_halves++;
      if (unstable_halves <= 4)
        fail($sformatf("uplink changes inside a ul_clk half-period: %02h %02h %02h, frame %b%b%b", early_data, data,
                       late_data, early_frame, frame, late_frame));
    end
  endtask

  // Count every rising edge apart from the receiver, which is busy for most of a half-period
  int ul_clk_rises = 0;
  always @(posedge ul_clk)
    ul_clk_rises++;

  always @(posedge ul_clk) begin
    ul_clk_edges++;
    word_cut = 1'b0;
    sample_half(high_byte, high_frame);
    high_seen = 1'b1;
  end

  always @(negedge ul_clk) begin : low_half
    logic [7:0] low_byte;
    logic low_frame;
    sample_half(low_byte, low_frame);
    if (high_seen && receiver_enabled) begin
      if (high_frame === 1'b1 && low_frame === 1'b1)
        take_word({high_byte, low_byte});
      else if (high_frame !== low_frame && !word_cut)
        fail("ul_frame changed inside a word");
    end
    high_seen = 1'b0;
  end

  function automatic void take_word(logic [15:0] word);
    words_received++;
    if (receive_words.size() == 0) begin
      if (word == HISTOGRAM_HEADER)
        receive_length = HISTOGRAM_WORDS;
      else if (word == READBACK_HEADER)
        receive_length = READBACK_WORDS;
      else begin
        fail($sformatf("uplink frame starts with 0x%04h", word));
        return;
      end
    end
    receive_words.push_back(word);
    if (receive_words.size() == receive_length)
      close_frame();
  endfunction

  function automatic void close_frame();
    bit intact;
    intact = frame_intact(receive_words);
    frames_received++;
    if (!intact) begin
      fail($sformatf("uplink frame of type 0x%04h fails its CRC-32", receive_words[0]));
      cut_frames++;
    end else if (receive_words[0] == READBACK_HEADER) begin
      readback_t value;
      value.source = receive_words[1][15:8];
      value.status = receive_words[1][7:0];
      value.address = receive_words[2];
      value.data = {receive_words[3], receive_words[4]};
      readbacks.push_back(value);
      last_readback_words = receive_words;
    end else begin
      histogram_frames.push_back(receive_words);
    end
    receive_words.delete();
  endfunction

  // Drop a frame cut short by a reset; it must fail the receiver's check
  function automatic void flush_receiver();
    if (receive_words.size() > 0) begin
      check(!frame_intact(receive_words), "a frame cut short passes the receiver's check");
      cut_frames++;
      $display("%s: receiver drops a frame cut short after %0d words", stamp_text(), receive_words.size());
    end
    receive_words.delete();
    high_seen = 1'b0;
  endfunction

  // Host commands
  longint readback_timeout_ps = 400_000_000;

  task automatic wait_readback(output readback_t value, output bit received);
    longint limit;
    limit = now_ps() + readback_timeout_ps;
    while (readbacks.size() == 0 && now_ps() < limit)
      #20;
    received = readbacks.size() > 0;
    if (received)
      value = readbacks.pop_front();
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    send_packet(register_write_packet(address, data));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    request_packet(register_read_packet(address));
    data = host_answer.data;
    check(host_answered && host_answer.source == 0 && host_answer.status == 0 && host_answer.address == address,
          $sformatf("readback of register 0x%02h missing or wrong: %0d, source %0d status %0d address 0x%0h",
                    address, host_answered, host_answer.source, host_answer.status, host_answer.address));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    read_register(address, data);
    check_value(data, want, what);
  endtask

  task automatic expect_register_bits(logic [7:0] address, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] data;
    read_register(address, data);
    check_value(data & mask, want & mask, what);
  endtask

  task automatic write_table(int table_number, int index, logic [31:0] data);
    send_packet(table_write_packet(table_number, index, data));
  endtask

  task automatic read_table(int table_number, logic [15:0] index, output logic [31:0] data,
                            output logic [7:0] status);
    request_packet(table_read_packet(table_number, index));
    data = host_answer.data;
    status = host_answer.status;
    check(host_answered && host_answer.source == table_number + 1 && host_answer.address == index,
          $sformatf("readback of table %0d index 0x%0h missing or wrong: %0d, source %0d index 0x%0h", table_number,
                    index, host_answered, host_answer.source, host_answer.address));
  endtask

  // Read table entries with at most three reads unanswered
  task automatic read_table_entries(int table_number, int first, int count, output logic [31:0] values[$]);
    int sent;
    readback_t value;
    bit received;
    sent = 0;
    values.delete();
    readbacks.delete();
    while (values.size() < count) begin
      if (sent < count && sent - values.size() < 3) begin
        send_packet(table_read_packet(table_number, first + sent));
        sent++;
      end else begin
        wait_readback(value, received);
        if (!received) begin
          fail($sformatf("table %0d: %0d of %0d readbacks arrived", table_number, values.size(), count));
          return;
        end
        check(value.source == table_number + 1 && value.status == 0 && value.address == first + values.size(),
              $sformatf("readback of table %0d entry %0d: source %0d status %0d index %0d", table_number,
                        first + values.size(), value.source, value.status, value.address));
        values.push_back(value.data);
      end
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] want, int tries, string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      read_register(REGISTER_STATUS, data);
      if (trace_fronts)
        $display("%s: STATUS 0x%08h", stamp_text(), data);
      if ((data & mask) == (want & mask))
        return;
      #500;
    end
    fail($sformatf("%s: STATUS stays 0x%08h", what, data));
  endtask

  // Reference model state
  line_decoder lead_decoder[CHANNELS];
  line_decoder trail_decoder[CHANNELS];
  channel_model frontend[CHANNELS];
  histogram_model expected;
  table_model tables;
  correction_settings_t settings;
  logic [TAPS-1:0] last_sample[CHANNELS];
  bit model_acquiring = 1'b0;
  bit model_calibrating = 1'b0;
  logic [7:0] model_enable = 8'hFF;
  int range_cycles = 1000;
  longint fire_edge = -1_000_000;
  int fires_seen = 0;
  bit laser_fire_before = 1'b0;
  int laser_high_cycles = 0;
  int last_fire_cycles = 0;
  int frame_number = 0;
  int events_pushed[CHANNELS];
  int leads_reported[CHANNELS];
  int trails_reported[CHANNELS];

  // Trails that only the later decode rules find: a second trail in a first sample of trails, a fall at the
  // input whose trail lies deeper than the last one did, and a trail nearer the input than a new lead
  int older_trails_reported = 0;
  int fall_trails_reported = 0;
  int trails_after_lead = 0;
  bit frame_done_before = 1'b0;
  longint frame_done_rise_edge = 0;

  // First edge after a frame's last window, where one is due, and the edge of the last trail taken after it
  localparam int FINISH_CYCLES = 1025;
  longint finish_edge = -1;
  longint finish_close_edge = -1;
  bit trace_fronts = 1'b0;

  // Events by walk position: below walk_base, inside the 32 bins, beyond bin 31
  int walk_below = 0;
  int walk_inside = 0;
  int walk_beyond = 0;

  // Bins that a lossy train may fill; events counted while marking is on set them
  bit loss_marking = 1'b0;
  bit loss_bins[CHANNELS][BINS];

  // Calibration counts of the first 2^N events of each channel
  int calibration_target = 4096;
  int calibration_events[CHANNELS];
  int calibration_lead_counts[CHANNELS][TAPS];
  int calibration_trail_counts[CHANNELS][TAPS];

  function automatic void clear_calibration_counts();
    for (int c = 0; c < CHANNELS; c++) begin
      calibration_events[c] = 0;
      for (int k = 0; k < TAPS; k++) begin
        calibration_lead_counts[c][k] = 0;
        calibration_trail_counts[c][k] = 0;
      end
    end
  endfunction

  function automatic void handle_event(int channel, event_t value);
    events_pushed[channel]++;
    if (loss_marking && !model_calibrating) begin
      int bin;
      bin = correct_event(value, channel, tables, settings);
      if (bin >= 0)
        loss_bins[channel][bin] = 1'b1;
    end
    if (trace_fronts)
      $display("%s: channel %0d event coarse %0d lead %0d trail %0d width %0d bin %0d", stamp_text(), channel,
               value.lead_coarse, value.lead_fine, value.trail_fine, value.width_cycles,
               correct_event(value, channel, tables, settings));
    if (model_calibrating) begin
      if (calibration_events[channel] < calibration_target) begin
        calibration_events[channel]++;
        calibration_lead_counts[channel][value.lead_fine]++;
        calibration_trail_counts[channel][value.trail_fine]++;
      end
    end else begin
      int position;
      position = walk_position(value, channel, tables, settings);
      if (position < 0)
        walk_below++;
      else if (position > 31)
        walk_beyond++;
      else
        walk_inside++;
      expected.count_event(value, channel, tables, settings);
    end
  endfunction

  // Model of the sampling edge just passed, run 1 ps before the next one
  function automatic void observe_edge();
    longint stamp;
    stamp = core_edge_count;

    // Detect the laser fire launched at this edge
    if (laser_fire === 1'b1) begin
      if (!laser_fire_before) begin
        fire_edge = stamp;
        fires_seen++;
        if (trace_fronts)
          $display("%s: laser fire at edge %0d", stamp_text(), stamp);
        laser_high_cycles = 0;
      end
      laser_high_cycles++;
    end else if (laser_fire_before)
      last_fire_cycles = laser_high_cycles;
    laser_fire_before = (laser_fire === 1'b1);

    if (frame_done === 1'b1 && !frame_done_before) begin
      frame_done_rise_edge = stamp;
    end
    frame_done_before = (frame_done === 1'b1);

    for (int c = 0; c < CHANNELS; c++) begin
      logic [TAPS-1:0] sample;
      front_t lead;
      front_t trail;
      front_t older_trail;
      bit accepting;
      bit finishing;
      bit window_open;
      sample = tdc_line_cells_pkg::node[c];
      accepting = model_acquiring && model_enable[c] && !(finish_edge >= 0 && stamp >= finish_edge);
      finishing = model_enable[c] && finish_edge >= 0 && stamp >= finish_edge &&
                  stamp < finish_edge + FINISH_CYCLES;
      if (sample !== last_sample[c]) begin
        lead = lead_decoder[c].step(sample);
        trail = trail_decoder[c].step(sample);
        older_trail = trail_decoder[c].second;
        last_sample[c] = sample;
      end else begin
        lead = '0;
        trail = '0;
        older_trail = '0;
      end
      if (lead.valid) begin
        leads_reported[c]++;
      end
      if (trail.valid) begin
        trails_reported[c]++;
      end
      if (older_trail.valid) begin
        trails_reported[c]++;
        older_trails_reported++;
      end
      if (trail.valid && trail_decoder[c].fall_only)
        fall_trails_reported++;
      if (lead.valid && !trail.valid && trail_decoder[c].nearest.valid &&
          trail_decoder[c].nearest.code < lead.code)
        trails_after_lead++;
      if (trace_fronts && (lead.valid || trail.valid))
        $display("%s: channel %0d edge %0d lead %0d/%0d trail %0d/%0d older trail %0d/%0d nearest trail %0d/%0d",
                 stamp_text(), c, stamp, lead.valid, lead.code, trail.valid, trail.code, older_trail.valid,
                 older_trail.code, trail_decoder[c].nearest.valid, trail_decoder[c].nearest.code);
      if (lead.valid || trail.valid || !accepting) begin
        window_open = (stamp - fire_edge) >= 0 && (stamp - fire_edge) < range_cycles;
        frontend[c].step(lead, trail, older_trail, trail_decoder[c].nearest, stamp, accepting, finishing,
                         window_open, int'(fire_edge & 16'hFFFF), model_calibrating);
        if (finishing && frontend[c].pushed.size() > 0)
          finish_close_edge = stamp;
        while (frontend[c].pushed.size() > 0)
          handle_event(c, frontend[c].pushed.pop_front());
      end
    end
  endfunction

  // Hit stimulus; each edge is a process of its own. The port is written from an event-triggered block,
  // because the simulator re-evaluates every line cell whenever a suspended process writes a signal they read.
  logic [7:0] hit_next = 8'h00;
  event hit_update;

  always @(hit_update) begin
    hit = hit_next;
    tdc_line_cells_pkg::record_hit(hit_next, now_ps());
    if (trace_fronts)
      $display("%s: hit %02h at %0d ps", stamp_text(), hit_next, now_ps());
  end

  longint edge_queue_time[$];
  int edge_queue_channel[$];
  bit edge_queue_level[$];
  int edges_queued = 0;
  int edges_launched = 0;

  function automatic void schedule_edge(int channel, longint time_ps, bit level);
    edge_queue_time.push_back(time_ps);
    edge_queue_channel.push_back(channel);
    edge_queue_level.push_back(level);
    edges_queued++;
  endfunction

  function automatic void pulse(int channel, longint rise_ps, longint width_ps);
    schedule_edge(channel, rise_ps, 1'b1);
    schedule_edge(channel, rise_ps + width_ps, 1'b0);
  endfunction

  initial begin : edge_process
    forever begin
      wait (edges_launched != edges_queued);
      while (edge_queue_time.size() > 0) begin
        automatic longint time_ps = edge_queue_time.pop_front();
        automatic int channel = edge_queue_channel.pop_front();
        automatic bit level = edge_queue_level.pop_front();
        edges_launched++;
        fork
          begin
            wait_until_ps(time_ps);
            hit_next[channel] = level;
            ->hit_update;
          end
        join_none
      end
    end
  end

  // Periodic pulses on one channel, for long trains
  int train_channel = 0;
  longint train_start_ps = 0;
  longint train_period_ps = 10000;
  longint train_width_ps = 5000;
  int train_count = 0;
  int trains_requested = 0;
  int trains_done = 0;

  initial begin : train_process
    forever begin
      wait (trains_requested != trains_done);
      wait_until_ps(train_start_ps);
      for (int i = 0; i < train_count; i++) begin
        hit_next[train_channel] = 1'b1;
        ->hit_update;
        #(real'(train_width_ps) / 1000.0);
        hit_next[train_channel] = 1'b0;
        ->hit_update;
        #(real'(train_period_ps - train_width_ps) / 1000.0);
      end
      trains_done++;
    end
  end

  task automatic pulse_train(int channel, longint start_ps, longint period, longint width, int count);
    wait (trains_requested == trains_done);
    train_channel = channel;
    train_start_ps = start_ps;
    train_period_ps = period;
    train_width_ps = width;
    train_count = count;
    trains_requested++;
  endtask

  // Random phase inside a cycle, away from both clock edges
  function automatic longint random_phase_ps();
    return longint'($urandom_range(60, period_ps - 60));
  endfunction

  // Shots
  task automatic fire_shot(output longint fire, input bit expect_fire = 1'b1);
    int fires_before;
    fires_before = fires_seen;
    wait_mid_cycle();
    shot_sync = 1'b1;
    wait_cycles(4);
    wait_until_ps(core_edge_ps + period_ps / 2);
    shot_sync = 1'b0;
    for (int i = 0; i < 16 && fires_seen == fires_before; i++)
      wait_cycles(1);
    fire = fire_edge;
    if (expect_fire)
      check(fires_seen == fires_before + 1, "shot_sync gave no laser fire");
    else
      check(fires_seen == fires_before, "shot_sync fired the laser");
  endtask

  // Chip and model reset; rst_n falls in mid-cycle and stays low for low_ps
  task automatic reset_chip(longint low_ps = 200_000);
    if (core_clock_enable)
      wait_mid_cycle();
    rst_n = 1'b0;
    reset_fall_ps = now_ps();
    wait_until_ps(now_ps() + low_ps);
    rst_n = 1'b1;
    reset_model();
    receiver_enabled = 1'b1;
  endtask

  function automatic void reset_model();
    flush_receiver();
    readbacks.delete();
    tables.reset();
    settings = reset_settings();
    model_enable = 8'hFF;
    range_cycles = 1000;
    model_acquiring = 1'b0;
    model_calibrating = 1'b0;
    frame_number = 0;
    finish_edge = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      lead_decoder[c].clear();
      trail_decoder[c].clear();
      frontend[c].open = 1'b0;
      frontend[c].clear_counters();
    end
    expected.clear();
  endfunction

  // Bring the chip up and wait for the bank sweep to end
  task automatic power_up();
    #5;
    reset_chip();
    wait_cycles(20);
    wait_status(32'h1F, 32'h01, 40, "bank sweep after reset");
  endtask

  // Acquisition settings
  task automatic set_channel_enable(logic [7:0] mask);
    write_register(REGISTER_CHANNEL_ENABLE, mask);
    model_enable = mask;
  endtask

  task automatic set_range(int cycles);
    write_register(REGISTER_RANGE_CYCLES, cycles);
    range_cycles = cycles;
  endtask

  task automatic set_settings(correction_settings_t value);
    write_register(REGISTER_PERIOD_PS, value.period_ps);
    write_register(REGISTER_WALK_BASE_PS, value.walk_base);
    write_register(REGISTER_WALK_SHIFT, value.walk_shift);
    write_register(REGISTER_LASER_OFFSET_PS, value.laser_offset_ps);
    write_register(REGISTER_WINDOW_START_PS, value.window_start);
    write_register(REGISTER_BIN_SHIFT, value.bin_shift);
    settings = value;
  endtask

  // Tables that match the tap delays: entry p is the middle of code p
  function automatic int lead_entry(int code);
    return ((2 * code + 3) * tdc_line_cells_pkg::rise_ps) / 2;
  endfunction

  function automatic int trail_entry(int code);
    return ((2 * code + 3) * tdc_line_cells_pkg::fall_ps) / 2;
  endfunction

  task automatic load_line_tables(int channel, int jitter_ps = 0);
    for (int k = 0; k < TAPS; k++) begin
      int value;
      value = lead_entry(k) + (jitter_ps > 0 ? $urandom_range(0, 2 * jitter_ps) - jitter_ps : 0);
      write_table(TABLE_LEAD, channel * 64 + k, value);
      tables.write(TABLE_LEAD, channel * 64 + k, value);
    end
    for (int k = 0; k < TAPS; k++) begin
      int value;
      value = trail_entry(k) + (jitter_ps > 0 ? $urandom_range(0, 2 * jitter_ps) - jitter_ps : 0);
      write_table(TABLE_TRAIL, channel * 64 + k, value);
      tables.write(TABLE_TRAIL, channel * 64 + k, value);
    end
  endtask

  task automatic load_walk_table(int channel, int offset_span, int slope_span);
    for (int b = 0; b < 32; b++) begin
      logic [15:0] offset;
      logic [15:0] slope;
      offset = offset_span > 0 ? 16'($urandom_range(0, 2 * offset_span) - offset_span) : 16'h0;
      slope = slope_span > 0 ? 16'($urandom_range(0, 2 * slope_span) - slope_span) : 16'h0;
      write_table(TABLE_WALK, channel * 32 + b, {offset, slope});
      tables.write(TABLE_WALK, channel * 32 + b, {offset, slope});
    end
  endtask

  // Frames
  task automatic start_frame();
    send_packet(frame_start_packet());
    wait_status(32'h02, 32'h02, 20, "frame start");
    for (int c = 0; c < CHANNELS; c++)
      frontend[c].clear_counters();
    expected.clear();
    finish_edge = -1;
    model_acquiring = 1'b1;
  endtask

  // Compare a received histogram frame with the model; returns the mismatch count
  function automatic int compare_frame(word_queue_t got, word_queue_t want, string what);
    int mismatches;
    mismatches = 0;
    check_count++;
    if (got.size() != want.size()) begin
      fail($sformatf("%s: %0d words, expected %0d", what, got.size(), want.size()));
      return 1;
    end
    foreach (want[i])
      if (got[i] !== want[i]) begin
        mismatches++;
        if (mismatches <= 12 || trace_fronts)
          $display("%s: %s word %0d (%s): expected %0d (0x%04h), chip gave %0d (0x%04h)", stamp_text(), what, i,
                   histogram_word_name(i), want[i], want[i], got[i], got[i]);
      end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d words differ from the model", what, mismatches, want.size()));
    return mismatches;
  endfunction

  // Wait for the next histogram frame and check it against the model
  task automatic check_histogram_frame(int shots, bit aborted, string what, output word_queue_t got);
    word_queue_t want;
    longint limit;
    limit = now_ps() + 400_000_000;
    model_acquiring = 1'b0;
    while (histogram_frames.size() == 0 && now_ps() < limit)
      #100;
    if (histogram_frames.size() == 0) begin
      fail($sformatf("%s: no histogram frame", what));
      return;
    end
    got = histogram_frames.pop_front();
    for (int c = 0; c < CHANNELS; c++)
      expected.take_counters(c, frontend[c]);
    want = expected.frame(frame_number, shots, aborted);
    void'(compare_frame(got, want, what));
    frame_number++;
    $display("%s: %s received and compared", stamp_text(), what);
  endtask

  function automatic longint frame_events(word_queue_t words);
    longint total;
    total = 0;
    for (int i = HEADER_WORDS; i < HEADER_WORDS + CHANNELS * BINS; i++)
      total += words[i];
    return total;
  endfunction

  function automatic longint frame_counter_sum(word_queue_t words, int which);
    longint total;
    total = 0;
    for (int c = 0; c < CHANNELS; c++)
      total += words[HEADER_WORDS + CHANNELS * BINS + 5 * c + which];
    return total;
  endfunction

  // Model self-check against the interface document's examples
  task automatic check_model_examples();
    byte_queue_t digits;
    word_queue_t id_frame;
    digits = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    check_value(crc8(digits), 8'hF4, "model CRC-8 check value");
    id_frame = readback_frame(8'h00, 8'h00, 16'h0000, CHIP_ID);
    check_value(id_frame[5], 16'h3200, "model readback CRC high word");
    check_value(id_frame[6], 16'hE127, "model readback CRC low word");
    check_value(frame_start_packet()[1], 8'h1B, "model frame start CRC");
    check_value(register_read_packet(8'h00)[2], 8'h2A, "model register read CRC");
    check_value(register_write_packet(8'h01, 32'h1)[6], 8'h4C, "model register write CRC");
  endtask

  // Helpers of the tests
  function automatic bit same_words(word_queue_t a, word_queue_t b);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] !== b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic expect_no_readback(string what);
    #2000;
    check(readbacks.size() == 0, $sformatf("%s gave a readback", what));
    readbacks.delete();
  endtask

  task automatic expect_flags(logic [31:0] want, string what);
    expect_register(REGISTER_FLAGS, want, what);
  endtask

  task automatic expect_valid_flags(string what);
    expect_register_bits(REGISTER_STATUS, 32'hFFFFFF00, {tables.valid_bits(), 8'h00}, what);
  endtask

  // Commands, bad packets and the downlink queue
  task automatic run_link();
    logic [31:0] data;
    logic [7:0] status;
    byte_queue_t packet;
    logic [3:0] nibbles[$];
    logic [3:0] second[$];
    int link_errors;
    int reads;
    int overflows;
    logic [7:0] read_addresses[$];
    word_queue_t frame;
    readback_t queued[$];
    set_deadline_us(900);
    power_up();

    // Read the ID and match the whole readback frame
    $display("%s: register read and write", stamp_text());
    expect_register(REGISTER_ID, CHIP_ID, "ID");
    check(same_words(last_readback_words, readback_frame(8'h00, 8'h00, 16'h0000, CHIP_ID)),
          "ID readback frame is not A502 0000 0000 5444 4303 3200 E127");
    write_register(REGISTER_CHANNEL_ENABLE, 32'hFFFF_FF5A);
    expect_register(REGISTER_CHANNEL_ENABLE, 32'h5A, "CHANNEL_ENABLE after a write");
    write_register(REGISTER_WINDOW_START_PS, 32'h8765_4321);
    expect_register(REGISTER_WINDOW_START_PS, 32'h8765_4321, "WINDOW_START_PS after a write");

    // Write and read each table; index bits above the table size are ignored
    $display("%s: table write and read", stamp_text());
    write_table(TABLE_LEAD, 16'h0005, 32'h1234_ABCD);
    read_table(TABLE_LEAD, 16'h0005, data, status);
    check_value(status, 0, "status of a lead table read");
    check_value(data, 32'h0000_ABCD, "lead entry 5");
    write_table(TABLE_TRAIL, 16'hFFFF, 32'h0000_4321);
    read_table(TABLE_TRAIL, 16'h01FF, data, status);
    check_value(data, 32'h0000_4321, "trail entry 511 written at index 0xFFFF");
    write_table(TABLE_WALK, 16'h12FE, 32'h8001_7FFE);
    read_table(TABLE_WALK, 16'h00FE, data, status);
    check_value(data, 32'h8001_7FFE, "walk entry 254 written at index 0x12FE");
    read_table(TABLE_WALK, 16'hAAFE, data, status);
    check_value(status, 0, "status of a walk table read");
    check_value(data, 32'h8001_7FFE, "walk entry 254 read at index 0xAAFE");
    read_table(TABLE_LEAD, 16'hFE05, data, status);
    check_value(data, 32'h0000_ABCD, "lead entry 5 read at index 0xFE05");

    // A frame start without valid tables is refused
    send_packet(frame_start_packet());
    expect_flags(32'h1, "FLAGS after a frame start without tables");
    write_register(REGISTER_FLAGS, 32'h1);
    expect_flags(32'h0, "FLAGS after clearing start_refused");
    expect_register(REGISTER_LINK_ERRORS, 32'h0, "LINK_ERRORS before any bad packet");

    // Bad packets are dropped whole and counted
    $display("%s: bad packets", stamp_text());
    link_errors = 0;
    packet = register_write_packet(REGISTER_CHANNEL_ENABLE, 32'h33);
    packet[6] = packet[6] ^ 8'h01;
    send_packet(packet);
    link_errors++;
    send_packet(seal('{COMMAND_REGISTER_WRITE, REGISTER_CHANNEL_ENABLE, 8'h00, 8'h00, 8'h33}));
    link_errors++;
    packet = register_write_packet(REGISTER_CHANNEL_ENABLE, 32'h33);
    void'(packet.pop_back());
    send_packet(packet);
    link_errors++;
    send_packet(seal('{COMMAND_REGISTER_WRITE, REGISTER_CHANNEL_ENABLE, 8'h00, 8'h00, 8'h00, 8'h33, 8'hAA, 8'hBB,
                       8'hCC}));
    link_errors++;
    send_packet(seal('{COMMAND_REGISTER_READ, REGISTER_ID, 8'h00}));
    link_errors++;
    send_packet(seal('{COMMAND_FRAME_START, 8'h00}));
    link_errors++;
    send_packet(seal('{8'h00}));
    link_errors++;
    send_packet(seal('{8'h06}));
    link_errors++;
    send_packet(seal('{8'hFF, 8'h05}));
    link_errors++;
    send_packet(seal('{COMMAND_TABLE_WRITE, 8'h03, 8'h00, 8'h05, 8'h00, 8'h00, 8'h00, 8'h01}));
    link_errors++;
    send_packet(seal('{COMMAND_TABLE_READ, 8'hFF, 8'h00, 8'h05}));
    link_errors++;
    nibbles.delete();
    append_nibbles(nibbles, register_read_packet(REGISTER_ID));
    void'(nibbles.pop_back());
    send_nibbles(nibbles);
    link_errors++;
    nibbles = '{4'h2};
    send_nibbles(nibbles);
    link_errors++;
    expect_no_readback("a bad read or table read packet");
    expect_register(REGISTER_CHANNEL_ENABLE, 32'h5A, "CHANNEL_ENABLE after bad write packets");
    expect_register(REGISTER_LINK_ERRORS, link_errors, "LINK_ERRORS after bad packets");
    read_table(TABLE_LEAD, 16'h0005, data, status);
    check_value(data, 32'h0000_ABCD, "lead entry 5 after a table write with a bad table number");

    // dl_frame drops for one cycle inside a register write
    packet = register_write_packet(REGISTER_CHANNEL_ENABLE, 32'h44);
    nibbles.delete();
    second.delete();
    for (int i = 0; i < 3; i++) begin
      nibbles.push_back(packet[i][7:4]);
      nibbles.push_back(packet[i][3:0]);
    end
    for (int i = 4; i < 7; i++) begin
      second.push_back(packet[i][7:4]);
      second.push_back(packet[i][3:0]);
    end
    send_nibbles(nibbles, 0);
    send_nibbles(second);
    expect_register(REGISTER_CHANNEL_ENABLE, 32'h5A, "CHANNEL_ENABLE after a write cut by a dl_frame glitch");
    read_register(REGISTER_LINK_ERRORS, data);
    check(data[15:0] == link_errors + 1 || data[15:0] == link_errors + 2,
          $sformatf("a write cut in two gave %0d packet errors, expected 1 or 2", data[15:0] - link_errors));
    check_value(data[31:16], 0, "packet_overflow_count after bad packets");

    // LINK_ERRORS clears on a write of any value
    write_register(REGISTER_LINK_ERRORS, 32'h1234_5678);
    expect_register(REGISTER_LINK_ERRORS, 32'h0, "LINK_ERRORS after a write");

    // Downlink queue overflow behind a read that waits for a histogram frame
    $display("%s: packets queued behind a histogram frame", stamp_text());
    set_channel_enable(8'h00);
    write_register(REGISTER_SHOTS_PER_FRAME, 32'h0);
    expect_register(REGISTER_SHOTS_PER_FRAME, 32'h0, "SHOTS_PER_FRAME");
    expected.clear();
    send_packet(frame_start_packet());
    for (int i = 0; i < 2000 && frame_done !== 1'b1; i++)
      wait_cycles(1);
    check(frame_done === 1'b1, "frame_done does not rise for a frame of no shots");
    read_addresses = '{REGISTER_ID, REGISTER_CHANNEL_ENABLE, REGISTER_LASER, REGISTER_SHOTS_PER_FRAME,
                       REGISTER_RANGE_CYCLES, REGISTER_PERIOD_PS, REGISTER_WINDOW_START_PS, REGISTER_WALK_SHIFT,
                       REGISTER_CAL_CONTROL, REGISTER_BIN_SHIFT};
    foreach (read_addresses[i])
      send_packet(register_read_packet(read_addresses[i]));
    check_histogram_frame(0, 1'b0, "frame of no shots", frame);
    #5000;
    reads = readbacks.size();
    queued = readbacks;
    readbacks.delete();
    read_register(REGISTER_LINK_ERRORS, data);
    overflows = data[31:16];
    $display("%s: %0d of %0d reads answered, %0d packets overflowed", stamp_text(), reads, read_addresses.size(),
             overflows);
    check(overflows > 0, "ten packets behind a waiting read overflow nothing");
    check_value(reads + overflows, read_addresses.size(), "answered plus overflowed reads");
    check_value(data[15:0], 0, "packet_error_count after an overflow");
    for (int i = 0; i < reads && i < read_addresses.size(); i++) begin
      readback_t value;
      value = queued.pop_front();
      check_value(value.address, read_addresses[i], $sformatf("address of queued readback %0d", i));
      check_value(value.data, i == 6 ? 32'h8765_4321 :
                  (i == 1 ? 32'h0 : (i == 3 ? 32'h0 : reset_value(read_addresses[i]))),
                  $sformatf("data of queued readback %0d", i));
    end
    check(frame_done === 1'b0, "frame_done stays high after the frame");
    expect_register_bits(REGISTER_STATUS, 32'h1F, 32'h01, "STATUS after the frame");
  endtask

  // Registers, refusals, shot windows and table valid flags
  task automatic run_control();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] status;
    longint fire;
    longint base;
    word_queue_t frame;
    logic [7:0] unlisted[$];
    logic [7:0] read_only[$];
    correction_settings_t frame_settings;
    int return_offsets[5];
    set_deadline_us(1500);
    return_offsets = '{5, 30, 61, 97, 128};

    // Reset values, read during and after the bank sweep
    $display("%s: reset values", stamp_text());
    #5;
    reset_chip();
    wait_cycles(8);
    expect_register(REGISTER_STATUS, 32'h10, "STATUS during the bank sweep");
    wait_status(32'h1F, 32'h01, 40, "bank sweep after reset");
    for (int a = 0; a <= 'h11; a++)
      expect_register(a, a == REGISTER_STATUS ? 32'h1 : reset_value(a), $sformatf("reset value of register 0x%02h", a));
    unlisted = '{8'h12, 8'h3C, 8'h80, 8'hFF};
    foreach (unlisted[i])
      expect_register(unlisted[i], 32'h0, $sformatf("unlisted register 0x%02h", unlisted[i]));

    // Read-write registers keep their implemented bits
    $display("%s: register bits", stamp_text());
    for (int a = REGISTER_CHANNEL_ENABLE; a <= REGISTER_CAL_CONTROL; a++) begin
      value = $urandom();
      write_register(a, value);
      expect_register(a, value & register_mask(a), $sformatf("register 0x%02h after writing 0x%08h", a, value));
    end
    for (int a = REGISTER_CHANNEL_ENABLE; a <= REGISTER_CAL_CONTROL; a++)
      write_register(a, reset_value(a));
    read_only = '{REGISTER_ID, REGISTER_STATUS, REGISTER_CAL_INCOMPLETE, REGISTER_SHOT_COUNT, 8'h20};
    foreach (read_only[i])
      write_register(read_only[i], 32'hA5A5_5A5A);
    foreach (read_only[i])
      expect_register(read_only[i], read_only[i] == REGISTER_STATUS ? 32'h1 : reset_value(read_only[i]),
                      $sformatf("register 0x%02h after a write", read_only[i]));
    expect_flags(32'h0, "FLAGS after writes to read-only registers");

    // Table valid flags follow the next-index rule
    $display("%s: table valid flags", stamp_text());
    for (int k = 0; k < 64; k++) begin
      write_table(TABLE_LEAD, 64 + k, lead_entry(k));
      tables.write(TABLE_LEAD, 64 + k, lead_entry(k));
    end
    expect_valid_flags("valid flags after lead line 1 in order");
    for (int k = 0; k <= 30; k++) begin
      write_table(TABLE_TRAIL, 64 + k, 0);
      tables.write(TABLE_TRAIL, 64 + k, 0);
    end
    write_table(TABLE_TRAIL, 64 + 45, 0);
    tables.write(TABLE_TRAIL, 64 + 45, 0);
    expect_valid_flags("valid flags after a gap in trail line 1");
    for (int k = 0; k < 64; k++) begin
      write_table(TABLE_TRAIL, 64 + k, trail_entry(k));
      tables.write(TABLE_TRAIL, 64 + k, trail_entry(k));
    end
    for (int k = 0; k <= 15; k++) begin
      write_table(TABLE_WALK, 32 + k, 0);
      tables.write(TABLE_WALK, 32 + k, 0);
    end
    write_table(TABLE_WALK, 32, 0);
    tables.write(TABLE_WALK, 32, 0);
    for (int k = 1; k < 32; k++) begin
      logic [31:0] entry;
      entry = {16'($urandom_range(0, 600) - 300), 16'($urandom_range(0, 800) - 400)};
      write_table(TABLE_WALK, 32 + k, entry);
      tables.write(TABLE_WALK, 32 + k, entry);
    end
    expect_valid_flags("valid flags after trail and walk lines restarted at index 0");
    for (int k = 0; k <= 62; k++) begin
      write_table(TABLE_LEAD, 128 + k, 100);
      tables.write(TABLE_LEAD, 128 + k, 100);
    end
    write_table(TABLE_LEAD, 128 + 62, 100);
    tables.write(TABLE_LEAD, 128 + 62, 100);
    write_table(TABLE_LEAD, 128 + 63, 100);
    tables.write(TABLE_LEAD, 128 + 63, 100);
    for (int k = 1; k < 64; k++) begin
      write_table(TABLE_TRAIL, 128 + k, 100);
      tables.write(TABLE_TRAIL, 128 + k, 100);
    end
    write_table(TABLE_LEAD, 64 + 7, lead_entry(7));
    tables.write(TABLE_LEAD, 64 + 7, lead_entry(7));
    expect_valid_flags("valid flags after a repeated index, a start at index 1 and a late write");

    // A frame start with an enabled channel lacking tables is refused
    set_channel_enable(8'h06);
    send_packet(frame_start_packet());
    expect_flags(32'h1, "FLAGS after a frame start with channel 2 not valid");
    expect_register_bits(REGISTER_STATUS, 32'h1F, 32'h01, "STATUS after a refused frame start");
    write_register(REGISTER_FLAGS, 32'h1);

    // Frame with shot windows, an ignored shot edge and an abort
    $display("%s: frame with shot windows", stamp_text());
    set_channel_enable(8'h02);
    write_register(REGISTER_LASER, 32'h0000_0701);
    write_register(REGISTER_SHOTS_PER_FRAME, 3);
    set_range(150);
    frame_settings = reset_settings();
    frame_settings.period_ps = period_ps;
    frame_settings.bin_shift = 11;
    frame_settings.walk_shift = 10;
    frame_settings.laser_offset_ps = 1500;
    set_settings(frame_settings);
    expect_register(REGISTER_LASER, 32'h0000_0701, "LASER");
    check(laser_en === 1'b1, "laser_en does not follow LASER.laser_en");
    check(laser_fire === 1'b0, "laser_fire high outside a shot");
    start_frame();

    // Fronts before the first shot and on a disabled channel
    base = core_edge_count + 10;
    pulse(1, edge_time_ps(base) + random_phase_ps(), 6000);
    pulse(3, edge_time_ps(base + 2) + random_phase_ps(), 6000);
    wait_cycles(30);

    // First shot with returns at several ranges
    fire_shot(fire);
    foreach (return_offsets[i])
      pulse(1, edge_time_ps(fire + return_offsets[i]) + random_phase_ps(), 2000 + $urandom_range(0, 18000));
    pulse(3, edge_time_ps(fire + 40) + random_phase_ps(), 6000);
    wait_until_ps(edge_time_ps(fire + 70));
    fire_shot(fire, 1'b0);
    wait_cycles(20);
    check_value(last_fire_cycles, 7, "laser_fire length for fire_cycles 7");
    wait_until_ps(edge_time_ps(fire_edge + 175));
    pulse(1, now_ps() + random_phase_ps(), 5000);
    wait_cycles(20);

    // Accesses refused during the frame
    write_register(REGISTER_RANGE_CYCLES, 999);
    expect_register(REGISTER_RANGE_CYCLES, 150, "RANGE_CYCLES after a write during a frame");
    write_table(TABLE_LEAD, 64 + 3, 32'h1111);
    read_table(TABLE_LEAD, 64 + 3, data, status);
    check_value(status, 1, "status of a table read during a frame");
    check_value(data, 0, "data of a refused table read");
    write_register(REGISTER_CONTROL, 32'h1);
    send_packet(frame_start_packet());
    expect_flags(32'h7, "FLAGS after refused accesses during a frame");
    write_register(REGISTER_FLAGS, 32'h7);
    expect_flags(32'h0, "FLAGS cleared during a frame");
    expect_register_bits(REGISTER_STATUS, 32'h1F, 32'h02, "STATUS during the shots of a frame");

    // Second shot, then an abort
    fire_shot(fire);
    pulse(1, edge_time_ps(fire + 10) + random_phase_ps(), 9000);
    pulse(1, edge_time_ps(fire + 50) + random_phase_ps(), 3000);
    wait_cycles(200);
    write_register(REGISTER_CONTROL, 32'h4);
    check_histogram_frame(2, 1'b1, "aborted frame", frame);
    expect_register(REGISTER_SHOT_COUNT, 32'h0001_0002, "SHOT_COUNT after the aborted frame");
    read_table(TABLE_LEAD, 64 + 3, data, status);
    check_value(data, lead_entry(3), "lead entry written during the frame");
    expect_register_bits(REGISTER_STATUS, 32'h1F, 32'h01, "STATUS after the aborted frame");

    // Shot edges inside one window count up through ten bits of shot_ignored_count
    $display("%s: 1023 shot edges inside one window", stamp_text());
    write_register(REGISTER_SHOTS_PER_FRAME, 1);
    set_range(7000);
    start_frame();
    fire_shot(fire);
    for (int i = 0; i < 1023; i++) begin
      wait_mid_cycle();
      shot_sync = 1'b1;
      wait_cycles(3);
      shot_sync = 1'b0;
      wait_cycles(2);
    end
    write_register(REGISTER_CONTROL, 32'h4);
    check_histogram_frame(1, 1'b1, "frame with ignored shot edges", frame);
    expect_register(REGISTER_SHOT_COUNT, {16'd1023, 16'd1}, "SHOT_COUNT after 1023 ignored shot edges");

    // CONTROL bits outside their states are ignored
    write_register(REGISTER_CONTROL, 32'h4);
    write_register(REGISTER_CONTROL, 32'h2);
    expect_register_bits(REGISTER_STATUS, 32'h1F, 32'h01, "STATUS after aborts outside a frame or calibration");
    expect_flags(32'h0, "FLAGS after aborts outside a frame or calibration");

    // Calibration started together with an ignored frame abort, accesses refused, then aborted
    $display("%s: accesses during a calibration", stamp_text());
    write_register(REGISTER_CAL_CONTROL, 32'h0000_000A);
    write_register(REGISTER_CONTROL, 32'h5);
    wait_status(32'h04, 32'h04, 10, "calibration start");
    write_register(REGISTER_CHANNEL_ENABLE, 32'hFF);
    expect_register(REGISTER_CHANNEL_ENABLE, 32'h02, "CHANNEL_ENABLE after a write during a calibration");
    write_table(TABLE_WALK, 32 + 5, 32'h0);
    read_table(TABLE_WALK, 32 + 5, data, status);
    check_value(status, 1, "status of a table read during a calibration");
    send_packet(frame_start_packet());
    write_register(REGISTER_CONTROL, 32'h1);
    expect_flags(32'h7, "FLAGS after refused accesses during a calibration");
    write_register(REGISTER_CONTROL, 32'h6);
    wait_status(32'h1F, 32'h01, 20, "idle after a calibration abort");
    expect_flags(32'h17, "FLAGS after a calibration abort");
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_000C, "CAL_INCOMPLETE after an abort");
    expect_valid_flags("valid flags after an aborted calibration");
    read_table(TABLE_LEAD, 64 + 40, data, status);
    check_value(data, lead_entry(40), "lead entry kept by an aborted calibration");
    read_table(TABLE_WALK, 32 + 5, data, status);
    check_value(data, tables.walk[32 + 5], "walk entry written during a calibration");

    // Requests at the edges of frame and calibration phases
    run_frame_requests();
    run_sweep_requests();

    // Abort placement at the run's link offset, then at the exact ratio
    run_abort_edges();
    run_last_window_aborts();
    set_link_offset(0);
    run_abort_edges();
    set_link_offset(link_offset_ppm);

    // Test mode forces the laser outputs low and clocks the link domain, and so ul_clk, from core_clk
    $display("%s: test mode", stamp_text());
    write_register(REGISTER_LASER, 32'h0000_0701);
    check(laser_en === 1'b1, "laser_en before test mode");
    receiver_enabled = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b1;
    wait_cycles(20);
    check(laser_en === 1'b0 && laser_fire === 1'b0, "laser outputs not forced low in test mode");
    base = ul_clk_rises;
    wait_cycles(40);
    check(ul_clk_rises - base >= 39 && ul_clk_rises - base <= 41,
          $sformatf("ul_clk gave %0d rising edges in 40 core cycles of test mode, not 40", ul_clk_rises - base));
    @(negedge core_clk);
    test_mode = 1'b0;
    wait_cycles(20);
    check(laser_en === 1'b1, "laser_en after test mode");
  endtask

  // Shot edges around a frame abort, placed by cycles measured at the pins
  longint drain_cycles = 0;
  longint shot_latency = 0;
  longint abort_latency = 0;
  bit abort_latency_known = 1'b0;
  int abort_return_offsets[5] = '{5, 30, 61, 97, 128};

  typedef struct {
    longint abort_edge;
    longint offset;
    longint first_shot_edge;
    bit first_shot_due;
    bit first_shot_fired;
  } abort_result_t;

  // Index of the first core edge after a coming time
  function automatic longint edge_after_ps(longint time_ps);
    return core_edge_count + (time_ps - core_edge_ps) / period_ps + 1;
  endfunction

  task automatic wait_edge(longint edge_index);
    while (core_edge_count < edge_index)
      @(posedge core_clk);
  endtask

  // Raise shot_sync half a cycle before the edge that first samples it and hold it for 4 cycles
  task automatic drive_shot_edge(longint capture_edge, string what);
    longint rise_ps;
    rise_ps = edge_time_ps(capture_edge) - period_ps / 2;
    if (rise_ps <= now_ps()) begin
      fail($sformatf("%s: shot edge for core edge %0d comes too late to place", what, capture_edge));
      return;
    end
    wait_until_ps(rise_ps);
    shot_sync = 1'b1;
    wait_until_ps(edge_time_ps(capture_edge + 4) - period_ps / 2);
    shot_sync = 1'b0;
  endtask

  // Wait until every launch up to the given edge has been observed, and report whether the laser fired
  task automatic watch_fire(int fires_before, longint last_edge, output bit fired);
    while (fires_seen == fires_before && core_edge_count <= last_edge)
      @(posedge core_clk);
    fired = fires_seen != fires_before;
  endtask

  task automatic wait_frame_done(longint rise_before, int limit, string what, output longint rise);
    for (int i = 0; i < limit && frame_done_rise_edge == rise_before; i++)
      @(posedge core_clk);
    rise = frame_done_rise_edge;
    if (rise == rise_before)
      fail($sformatf("%s: frame_done did not rise within %0d cycles", what, limit));
  endtask

  task automatic wait_host_idle(string what);
    for (int i = 0; i < 2000 && host_completed != host_requests; i++)
      #20;
    if (host_completed != host_requests)
      fail($sformatf("%s: downlink transfer did not finish in 40 us", what));
  endtask

  // Launch phase of the abort series, in ps after a core_clk rising edge, and the limits of its search
  localparam longint ABORT_PHASE_TOLERANCE_PS = 20;
  localparam longint ABORT_EDGE_DISTANCE_PS = 2000;
  localparam int ABORT_CALIBRATION_EDGES = 64;
  localparam int ABORT_LAUNCH_EDGES = 2500;
  longint abort_phase_ps = -1;

  // An offset suits the series when every phase lies within the tolerance of one of the next 2,500 launch edges,
  // wherever they start. The 2 ps on each side cover the rounding of the edge times. At the exact ratio a phase
  // recurs exactly once the edges realign, every 3 link cycles at 7.5 ns and every 851 at 8.51 ns.
  function automatic bit link_offset_usable(int ppm);
    if (link_phase_gap_ps(ppm, ABORT_LAUNCH_EDGES) <= 2 * ABORT_PHASE_TOLERANCE_PS - 4)
      return 1'b1;
    if (ppm == 0)
      for (longint edges = 1; edges <= ABORT_LAUNCH_EDGES; edges++)
        if ((edges * link_period_ps) % period_ps == 0)
          return 1'b1;
    return 1'b0;
  endfunction

  // Phase of a coming time in the core cycle
  function automatic longint core_phase_ps(longint time_ps);
    return (time_ps - core_edge_ps) % period_ps;
  endfunction

  // Choose the dl_clk rising edge that launches an abort, and wait until the edge before it. The calibration abort
  // takes, of the next 64 edges, the one furthest from a core_clk rising edge, at least 2 ns from it, and records its
  // phase. Every later abort of the series takes the first of the next 2,500 edges within 20 ps of that phase.
  // The packet enters the crossing FIFO a fixed number of link cycles after its launch edge, so the write pointer
  // changes at the same place in the core cycle, within the tolerance, and the abort takes effect a fixed number of
  // core cycles after the first core edge that follows the launch. The latency can still move by one cycle when the
  // pointer's edge lies within 20 ps of a core edge, at most 40 ps of a core cycle.
  task automatic align_link_edge(string what, output longint launch_ps);
    longint launch_edges;
    longint launch_index;
    longint phase;
    longint distance;
    longint best_distance;
    @(posedge dl_clk);
    launch_edges = 0;
    if (abort_phase_ps < 0) begin
      best_distance = -1;
      for (int edges = 1; edges <= ABORT_CALIBRATION_EDGES; edges++) begin
        phase = core_phase_ps(link_rise_ahead_ps(edges));
        distance = phase < period_ps - phase ? phase : period_ps - phase;
        if (distance > best_distance) begin
          best_distance = distance;
          launch_edges = edges;
        end
      end
      if (best_distance < ABORT_EDGE_DISTANCE_PS) begin
        fail($sformatf("%s: no dl_clk edge within %0d link cycles lies %0d ps or more from a core_clk edge", what,
                       ABORT_CALIBRATION_EDGES, ABORT_EDGE_DISTANCE_PS));
      end
      abort_phase_ps = core_phase_ps(link_rise_ahead_ps(launch_edges));
      $display("%s: %s: launch phase %0d ps after a core_clk edge, %0d ps from the nearest", stamp_text(), what,
               abort_phase_ps, best_distance);
    end else begin
      for (int edges = 1; edges <= ABORT_LAUNCH_EDGES && launch_edges == 0; edges++) begin
        distance = core_phase_ps(link_rise_ahead_ps(edges)) - abort_phase_ps;
        if (distance < 0)
          distance = -distance;
        if (period_ps - distance < distance)
          distance = period_ps - distance;
        if (distance <= ABORT_PHASE_TOLERANCE_PS)
          launch_edges = edges;
      end
      if (launch_edges == 0) begin
        fail($sformatf("%s: no dl_clk edge within %0d link cycles lies within %0d ps of the launch phase %0d ps", what,
                       ABORT_LAUNCH_EDGES, ABORT_PHASE_TOLERANCE_PS, abort_phase_ps));
        launch_edges = 1;
      end
    end

    // Wait for the edge before the launch edge
    launch_index = link_rise_index + 2 * launch_edges;
    launch_ps = link_half_ps(launch_index);
    while (link_rise_index < launch_index - 2)
      @(posedge dl_clk);
    #1;
  endtask

  // Switch the link clock's offset on a rising edge while the downlink is idle
  task automatic set_link_offset(int ppm);
    wait_host_idle("link offset change");
    link_ppm_next = ppm;
    link_ppm_change = 1'b1;
    wait (!link_ppm_change);
    $display("%s: link clock offset %0d ppm, period %0.3f ps", stamp_text(), link_ppm, link_period_of(link_ppm));
  endtask

  // Read SHOT_COUNT during the readout, take the histogram frame the moment its CRC is in, send the next frame
  // start at once if asked, and then check the register's readback
  task automatic close_aborted_frame(int shots, string what, bit start_next);
    readback_t value;
    bit received;
    word_queue_t frame;
    send_packet(register_read_packet(REGISTER_SHOT_COUNT));
    for (int i = 0; i < 200_000 && histogram_frames.size() == 0; i++)
      #1;
    check_histogram_frame(shots, 1'b1, what, frame);
    if (start_next)
      send_packet(frame_start_packet());
    wait_readback(value, received);
    check(received && value.source == 0 && value.status == 0 && value.address == REGISTER_SHOT_COUNT,
          $sformatf("%s: readback of SHOT_COUNT missing or wrong", what));
    check_value(value.data, {16'd0, 16'(shots)}, $sformatf("SHOT_COUNT after the %s", what));
    if (start_next) begin
      wait_status(32'h02, 32'h02, 20, $sformatf("frame start after the %s", what));
      for (int c = 0; c < CHANNELS; c++)
        frontend[c].clear_counters();
      expected.clear();
      finish_edge = -1;
      model_acquiring = 1'b1;
    end
  endtask

  // One aborted frame: an optional first shot with returns, then an abort launched on an aligned link edge, with
  // an optional shot edge placed at the given offset from the cycle in which the abort takes effect
  task automatic abort_frame(bit early_shot, bit placed, int wanted, string what, bit start_next,
                             output abort_result_t result);
    longint capture;
    longint launch_ps;
    longint predicted;
    longint shot_edge;
    longint rise;
    longint rise_before;
    int fires_before;
    int shots;
    bit fired;
    bit due;
    result.first_shot_due = 1'b0;
    result.first_shot_fired = 1'b0;
    result.first_shot_edge = 0;
    result.offset = 0;
    shots = 0;
    rise_before = frame_done_rise_edge;

    // Take the first shot at once, with returns inside its window
    if (early_shot) begin
      fires_before = fires_seen;
      capture = core_edge_count + 2;
      drive_shot_edge(capture, what);
      watch_fire(fires_before, capture + shot_latency + 2, fired);
      check(fired && fire_edge == capture + shot_latency,
            $sformatf("%s: first shot gave no laser fire at edge %0d", what, capture + shot_latency));
      result.first_shot_due = 1'b1;
      result.first_shot_fired = fired;
      result.first_shot_edge = capture + shot_latency;
      shots++;
      foreach (abort_return_offsets[i])
        pulse(1, edge_time_ps(result.first_shot_edge + abort_return_offsets[i]) + random_phase_ps(),
              2000 + $urandom_range(0, 18000));
      pulse(3, edge_time_ps(result.first_shot_edge + 40) + random_phase_ps(), 6000);
      wait_edge(result.first_shot_edge + 180);
      check_value(last_fire_cycles, 7, $sformatf("%s: laser_fire length of the first shot", what));
    end

    // Launch the abort on an aligned dl_clk edge
    wait_host_idle(what);
    align_link_edge(what, launch_ps);
    predicted = edge_after_ps(launch_ps) + abort_latency;
    fork
      send_packet(register_write_packet(REGISTER_CONTROL, 32'h4));
    join_none
    wait_until_ps(launch_ps + 4800);
    check(dl_frame === 1'b1, $sformatf("%s: abort packet not launched on the aligned dl_clk edge", what));

    // Place the shot edge so that its fire would launch at the wanted edge
    fires_before = fires_seen;
    shot_edge = predicted + wanted;
    if (placed) begin
      drive_shot_edge(shot_edge - shot_latency, what);
      if (!early_shot)
        result.first_shot_edge = shot_edge;
    end

    // Returns after the abort must not count
    if (placed) begin
      wait_edge(predicted + 3);
      model_acquiring = 1'b0;
      pulse(1, edge_time_ps(predicted + 12) + random_phase_ps(), 3000);
      pulse(1, edge_time_ps(predicted + 40) + random_phase_ps(), 6000);
    end

    wait_host_idle(what);
    wait_frame_done(rise_before, 4000, what, rise);
    result.abort_edge = rise - drain_cycles;
    if (!abort_latency_known)
      $display("%s: %s: abort takes effect %0d cycles after the first core edge after its launch", stamp_text(),
               what, result.abort_edge - predicted);
    abort_latency = abort_latency + result.abort_edge - predicted;
    abort_latency_known = 1'b1;

    // Judge the placed edge by the offset that it hit
    if (placed) begin
      result.offset = shot_edge - result.abort_edge;
      $display("%s: %s: abort at edge %0d (frame_done at %0d), shot edge for edge %0d, offset %0d", stamp_text(),
               what, result.abort_edge, rise, shot_edge, result.offset);
      watch_fire(fires_before, shot_edge + 2, fired);
      due = result.offset < 0;
      if (!early_shot) begin
        result.first_shot_due = due;
        result.first_shot_fired = fired;
      end
      if (due) begin
        check(fired && fire_edge == shot_edge,
              $sformatf("%s: shot edge %0d cycle(s) before the abort gave no laser fire at edge %0d", what,
                        -result.offset, shot_edge));
        wait_edge(shot_edge + 12);
        check_value(last_fire_cycles, 7, $sformatf("%s: laser_fire length", what));
        shots++;
      end else if (result.offset == 0)
        check(!fired, $sformatf("%s: shot edge in the cycle of the abort fired the laser at edge %0d", what,
                                fire_edge));
      else
        check(!fired, $sformatf("%s: shot edge %0d cycle(s) after the abort fired the laser at edge %0d", what,
                                result.offset, fire_edge));
    end
    close_aborted_frame(shots, what, start_next);
  endtask

  // Shot edges one cycle before, in and one cycle after the cycle in which a frame abort takes effect, each followed
  // by a frame started as soon as the aborted frame's CRC is in
  task automatic run_abort_edges();
    longint capture;
    longint rise;
    longint rise_before;
    longint pending_abort;
    int fires_before;
    int wanted[3];
    string names[3];
    string pending_name;
    bit pending;
    bit fired;
    word_queue_t frame;
    abort_result_t result;
    set_deadline_us(1500);
    wanted = '{0, -1, 1};
    names = '{"in the abort's cycle", "one cycle before the abort", "one cycle after the abort"};
    $display("%s: shot edges around a frame abort, link offset %0d ppm", stamp_text(), link_ppm);
    abort_latency = 0;
    abort_latency_known = 1'b0;
    abort_phase_ps = -1;
    if (!link_offset_usable(link_ppm)) begin
      fail($sformatf("link offset %0d ppm leaves a gap of %0d ps between launch phases, too wide for the abort series",
                     link_ppm, link_phase_gap_ps(link_ppm, ABORT_LAUNCH_EDGES)));
      return;
    end
    write_register(REGISTER_FLAGS, 32'h1F);
    set_channel_enable(8'h02);
    write_register(REGISTER_LASER, 32'h0000_0701);
    write_register(REGISTER_SHOTS_PER_FRAME, 1);
    set_range(100);

    // Measure the shot latency and the drain on a frame that ends after its one window
    start_frame();
    fires_before = fires_seen;
    rise_before = frame_done_rise_edge;
    capture = core_edge_count + 3;
    drive_shot_edge(capture, "drain calibration");
    watch_fire(fires_before, capture + 16, fired);
    if (!fired) begin
      fail("drain calibration: shot_sync gave no laser fire, so no shot edge can be placed");
      return;
    end
    shot_latency = fire_edge - capture;
    foreach (abort_return_offsets[i])
      if (abort_return_offsets[i] < 64)
        pulse(1, edge_time_ps(fire_edge + abort_return_offsets[i]) + random_phase_ps(),
              2000 + $urandom_range(0, 8000));
    wait_frame_done(rise_before, 2000, "drain calibration", rise);

    // The window's last cycle starts at edge fire + RANGE_CYCLES - 1, so its end is seen in the next cycle and the
    // drain starts on the edge after that, as it starts on the edge after the cycle in which an abort is seen
    drain_cycles = rise - (fire_edge + range_cycles + 1);
    $display("%s: laser fire %0d cycles after the edge that first samples shot_sync", stamp_text(), shot_latency);
    $display("%s: frame_done %0d cycles after the drain starts", stamp_text(), drain_cycles);
    check(shot_latency >= 2 && shot_latency <= 8 && drain_cycles > 0 && drain_cycles < 1000,
          $sformatf("drain calibration: shot latency %0d and drain %0d cycles out of range", shot_latency,
                    drain_cycles));
    check_histogram_frame(1, 1'b0, "frame of the drain calibration", frame);
    expect_register(REGISTER_SHOT_COUNT, 32'h0000_0001, "SHOT_COUNT after the drain calibration");

    // A window longer than the way from one abort to the next frame's first shot
    write_register(REGISTER_SHOTS_PER_FRAME, 2);
    set_range(20000);
    start_frame();
    abort_frame(1'b1, 1'b0, 0, "abort latency calibration", 1'b1, result);

    // Each case, and the first shot of the frame after it
    pending = 1'b0;
    for (int k = 0; k < 4; k++) begin
      string what;
      what = k < 3 ? $sformatf("shot edge %s", names[k]) : "frame after the last case";
      $display("%s: %s", stamp_text(), what);
      if (k < 3)
        abort_frame(wanted[k] > 0, 1'b1, wanted[k], what, 1'b1, result);
      else
        abort_frame(1'b1, 1'b0, 0, what, 1'b0, result);
      if (pending) begin
        check(result.first_shot_due,
              $sformatf("frame after the shot edge %s has no first shot due to check", pending_name));
        check(result.first_shot_fired,
              $sformatf("first shot of the frame after the shot edge %s not taken", pending_name));
        check(result.first_shot_edge - pending_abort < range_cycles,
              $sformatf("shot edge %s: next first shot came %0d cycles after the abort, beyond RANGE_CYCLES",
                        pending_name, result.first_shot_edge - pending_abort));
        $display("%s: first shot of the next frame %0d cycles after the abort", stamp_text(),
                 result.first_shot_edge - pending_abort);
      end
      if (k < 3) begin
        check(result.offset == wanted[k],
              $sformatf("shot edge %s: placement missed, the edge fell at offset %0d from the abort's cycle",
                        names[k], result.offset));
        pending = 1'b1;
        pending_abort = result.abort_edge;
        pending_name = names[k];
      end
    end
  endtask

  // Frame aborts at the close of the last shot window
  localparam int LAST_WINDOW_RANGE = 16;

  // Frame of two shots whose last window is placed against an aligned abort. The window is open through edge
  // fire + RANGE_CYCLES, and the frame completes in the cycle that ends one edge later, so the abort takes effect
  // at edge fire + RANGE_CYCLES + offset. An abort that is ignored leaves frame_done where completion puts it.
  task automatic abort_last_window(int offset, bit aborted, string what);
    longint launch_ps;
    longint predicted;
    longint capture;
    longint last_fire;
    longint rise_before;
    longint rise;
    longint rise_wanted;
    int fires_before;
    bit fired;
    word_queue_t frame;
    $display("%s: %s", stamp_text(), what);
    start_frame();
    rise_before = frame_done_rise_edge;

    // Take the first shot at once, with a return inside its window
    fires_before = fires_seen;
    capture = core_edge_count + 2;
    drive_shot_edge(capture, what);
    watch_fire(fires_before, capture + shot_latency + 2, fired);
    check(fired && fire_edge == capture + shot_latency,
          $sformatf("%s: first shot gave no laser fire at edge %0d", what, capture + shot_latency));
    pulse(1, edge_time_ps(fire_edge + 5) + random_phase_ps(), 3000);
    wait_edge(fire_edge + range_cycles + 4);

    // Launch the abort on an aligned dl_clk edge
    wait_host_idle(what);
    align_link_edge(what, launch_ps);
    predicted = edge_after_ps(launch_ps) + abort_latency;
    fork
      send_packet(register_write_packet(REGISTER_CONTROL, 32'h4));
    join_none
    wait_until_ps(launch_ps + 4800);
    check(dl_frame === 1'b1, $sformatf("%s: abort packet not launched on the aligned dl_clk edge", what));

    // Fire the last shot so that its window ends at the wanted offset from the abort
    last_fire = predicted - range_cycles - offset;
    fires_before = fires_seen;
    drive_shot_edge(last_fire - shot_latency, what);
    watch_fire(fires_before, last_fire + 2, fired);
    check(fired && fire_edge == last_fire, $sformatf("%s: last shot gave no laser fire at edge %0d", what, last_fire));
    pulse(1, edge_time_ps(last_fire + 5) + random_phase_ps(), 3000);

    // An abort waits for no open event: this one opens 3 cycles before the abort and is discarded
    if (aborted) begin
      schedule_edge(1, first_seen_ps(predicted - 3, tdc_line_cells_pkg::rise_ps), 1'b1);
      schedule_edge(1, first_seen_ps(predicted + 9, tdc_line_cells_pkg::fall_ps), 1'b0);
    end
    wait_edge(predicted + 3);
    model_acquiring = 1'b0;

    // Aborted frames drain from the abort, a complete frame from the cycle after its last window
    wait_host_idle(what);
    wait_frame_done(rise_before, 400, what, rise);
    rise_wanted = (aborted ? predicted : last_fire + range_cycles + 1) + drain_cycles;
    $display("%s: %s: last window open through edge %0d, abort at edge %0d, frame_done at %0d", stamp_text(), what,
             last_fire + range_cycles, predicted, rise);
    check_value(rise, rise_wanted, $sformatf("%s: frame_done rise edge", what));
    check_histogram_frame(2, aborted, what, frame);
    if (frame.size() > HEADER_WORDS) begin
      check_value(frame[3] & 16'h1, aborted, $sformatf("%s: status bit 0", what));
      check_value(frame[2], 2, $sformatf("%s: shots_taken", what));
    end
    expect_register(REGISTER_SHOT_COUNT, 32'h0000_0002, $sformatf("SHOT_COUNT after the %s", what));
  endtask

  // Aborts one cycle before, in and one cycle after the last open cycle of the frame's last window, placed with
  // the abort series' latency and launch phase
  task automatic run_last_window_aborts();
    set_deadline_us(600);
    $display("%s: frame aborts at the close of the last shot window", stamp_text());
    write_register(REGISTER_SHOTS_PER_FRAME, 2);
    set_range(LAST_WINDOW_RANGE);
    abort_last_window(-1, 1'b1, "abort one cycle before the last window's last open cycle");
    abort_last_window(0, 1'b1, "abort in the last window's last open cycle");
    abort_last_window(1, 1'b0, "abort in the cycle after the last window closes");
  endtask

  // Requests that meet a frame's phases or the bank sweep after a calibration
  localparam int SWEEP_PROBE_READS = 24;
  localparam int SWEEP_READ_GAP = 4;

  // Model side of an accepted frame start
  function automatic void model_start_frame();
    for (int c = 0; c < CHANNELS; c++)
      frontend[c].clear_counters();
    expected.clear();
    finish_edge = -1;
    model_acquiring = 1'b1;
  endfunction

  // Take the next readbacks in arrival order
  task automatic take_readbacks(int count, string what, output readback_t values[$]);
    readback_t value;
    bit received;
    values.delete();
    for (int i = 0; i < count; i++) begin
      wait_readback(value, received);
      if (!received) begin
        fail($sformatf("%s: %0d of %0d readbacks arrived", what, i, count));
        return;
      end
      values.push_back(value);
    end
  endtask

  // Send packets back to back, each followed by the same gap, without waiting for their readbacks
  task automatic send_series(byte_queue_t packets[$], int gap_cycles);
    foreach (packets[i]) begin
      logic [3:0] nibbles[$];
      append_nibbles(nibbles, packets[i]);
      send_nibbles(nibbles, gap_cycles);
    end
  endtask

  function automatic void check_register_answer(readback_t value, logic [7:0] address, logic [31:0] mask,
                                                logic [31:0] want, string what);
    check(value.source == 0 && value.status == 0 && value.address == address,
          $sformatf("%s: readback of register 0x%02h wrong: source %0d status %0d address 0x%0h", what, address,
                    value.source, value.status, value.address));
    check_value(value.data & mask, want & mask, what);
  endfunction

  // Clear FLAGS, then read a lead entry with no refused write before it
  task automatic expect_refused_table_read(string what);
    logic [31:0] data;
    logic [7:0] status;
    write_register(REGISTER_FLAGS, 32'h1F);
    expect_flags(32'h0, $sformatf("FLAGS cleared %s", what));
    read_table(TABLE_LEAD, 64 + 9, data, status);
    check_value(status, 1, $sformatf("status of a table read %s", what));
    check_value(data, 0, $sformatf("data of a table read %s", what));
    expect_flags(32'h4, $sformatf("FLAGS after a table read %s", what));
  endtask

  // While frame_done is high, read a register (STATUS unless told otherwise) and queue three commands behind that
  // read. The readback waits for the histogram frame's CRC, so the three are taken back to back once the readout
  // ends.
  task automatic queue_behind_readout(longint rise_before, byte_queue_t commands[$], string what,
                                      input logic [7:0] head_address = REGISTER_STATUS);
    longint rise;
    wait_frame_done(rise_before, 2000, what, rise);
    readbacks.delete();
    send_packet(register_read_packet(head_address));
    foreach (commands[i])
      send_packet(commands[i]);
    #1000;
    check(frame_done === 1'b1, $sformatf("%s: the readout ended before the queued commands arrived", what));
  endtask

  // Check the queued read of STATUS and the FLAGS read that closes the queue
  task automatic check_queued_answers(logic [31:0] flags, string what);
    readback_t values[$];
    take_readbacks(2, what, values);
    if (values.size() < 2)
      return;
    check_register_answer(values[0], REGISTER_STATUS, 32'h1F, 32'h0A, $sformatf("STATUS during the readout %s",
                                                                                what));
    check_register_answer(values[1], REGISTER_FLAGS, 32'hFFFF_FFFF, flags, $sformatf("FLAGS %s", what));
  endtask

  // STATUS in each phase of a frame, table reads refused in the shots phase, and commands taken back to back at
  // the end of a readout, each of which must see the effect of the one before it
  task automatic run_frame_requests();
    logic [31:0] data;
    word_queue_t frame;
    longint rise_before;
    byte_queue_t commands[$];
    set_deadline_us(1400);

    // Frame held in its shots phase with no channel enabled
    $display("%s: table read refused in the shots phase", stamp_text());
    set_channel_enable(8'h00);
    write_register(REGISTER_SHOTS_PER_FRAME, 1);
    start_frame();
    expect_register_bits(REGISTER_STATUS, 32'h1F, 32'h02, "STATUS in the shots phase");
    expect_refused_table_read("in the shots phase");
    write_register(REGISTER_FLAGS, 32'h1F);
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_000C, "CAL_INCOMPLETE before the queued calibration");

    // Abort, and read STATUS before frame_done rises
    rise_before = frame_done_rise_edge;
    write_register(REGISTER_CONTROL, 32'h4);
    read_register(REGISTER_STATUS, data);
    check(frame_done_rise_edge == rise_before && frame_done === 1'b0,
          "STATUS read after an abort was answered after frame_done rose");
    check_value(data & 32'h1F, 32'h02, "STATUS while an aborted frame drains");

    // Two calibration starts behind a read in the readout; the second is refused
    $display("%s: calibration starts queued behind a read in the readout", stamp_text());
    commands = '{register_write_packet(REGISTER_CONTROL, 32'h1), register_write_packet(REGISTER_CONTROL, 32'h1),
                 register_read_packet(REGISTER_FLAGS)};
    queue_behind_readout(rise_before, commands, "behind the aborted frame");
    check_histogram_frame(0, 1'b1, "aborted frame of no shot", frame);
    check_queued_answers(32'h1, "after a calibration start refused behind an accepted one");

    // A calibration with no channel enabled ends by itself and clears CAL_INCOMPLETE, which shows that the first
    // start was accepted
    wait_status(32'h1F, 32'h01, 20, "idle after the queued calibration");
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0, "CAL_INCOMPLETE after the queued calibration");

    // Frame of no shots on channel 1, whose tables are valid, read in its drain
    $display("%s: frames of no shots with starts queued behind a read", stamp_text());
    write_register(REGISTER_FLAGS, 32'h1F);
    set_channel_enable(8'h02);
    write_register(REGISTER_SHOTS_PER_FRAME, 0);
    rise_before = frame_done_rise_edge;
    model_start_frame();
    send_packet(frame_start_packet());
    read_register(REGISTER_STATUS, data);
    check(frame_done_rise_edge == rise_before && frame_done === 1'b0,
          "STATUS read after a frame start of no shots was answered after frame_done rose");
    check_value(data & 32'h1F, 32'h02, "STATUS while a frame of no shots drains");

    // Two frame starts behind a read in the readout; the first starts the next frame
    commands = '{frame_start_packet(), frame_start_packet(), register_read_packet(REGISTER_FLAGS)};
    queue_behind_readout(rise_before, commands, "behind a frame of no shots");
    rise_before = frame_done_rise_edge;
    check_histogram_frame(0, 1'b0, "frame of no shots", frame);
    model_start_frame();
    check_queued_answers(32'h1, "after a frame start refused behind an accepted one");

    // Calibration start and abort behind a read in the readout of that next frame
    write_register(REGISTER_FLAGS, 32'h1F);
    commands = '{register_write_packet(REGISTER_CONTROL, 32'h1), register_write_packet(REGISTER_CONTROL, 32'h2),
                 register_read_packet(REGISTER_FLAGS)};
    queue_behind_readout(rise_before, commands, "behind the frame started from the queue");
    check_histogram_frame(0, 1'b0, "frame started from the queue", frame);
    check_queued_answers(32'h10, "after a calibration abort queued behind the calibration start");
    wait_status(32'h1F, 32'h01, 20, "idle after the queued calibration abort");
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_000C, "CAL_INCOMPLETE after the queued calibration abort");
    check(histogram_frames.size() == 0, "a refused frame start gave a histogram frame");
    run_queued_flag_clears();
  endtask

  // A FLAGS write queued right behind a command that sets a flag is taken 2 cycles after it, and must leave the
  // flag clear, because commands execute in arrival order
  task automatic run_queued_flag_clears();
    word_queue_t frame;
    longint rise_before;
    byte_queue_t commands[$];
    readback_t values[$];
    $display("%s: FLAGS clears queued behind a refused start and a calibration abort", stamp_text());

    // Frame of no channel and no shots, to queue behind its readout
    write_register(REGISTER_FLAGS, 32'h1F);
    set_channel_enable(8'h00);
    rise_before = frame_done_rise_edge;
    model_start_frame();
    send_packet(frame_start_packet());

    // A calibration start refused behind a frame start accepted with no channel enabled, then the clear
    commands = '{frame_start_packet(), register_write_packet(REGISTER_CONTROL, 32'h1),
                 register_write_packet(REGISTER_FLAGS, 32'h1)};
    queue_behind_readout(rise_before, commands, "behind a frame of no channel");
    rise_before = frame_done_rise_edge;
    check_histogram_frame(0, 1'b0, "frame of no channel", frame);
    model_start_frame();
    take_readbacks(1, "read behind a frame of no channel", values);
    if (values.size() == 1)
      check_register_answer(values[0], REGISTER_STATUS, 32'h1F, 32'h0A,
                            "STATUS during the readout of a frame of no channel");

    // FLAGS read behind the next readout, then a frame start refused for channel 0's tables, then the clear
    commands = '{register_write_packet(REGISTER_CHANNEL_ENABLE, 32'h1), frame_start_packet(),
                 register_write_packet(REGISTER_FLAGS, 32'h1)};
    queue_behind_readout(rise_before, commands, "behind a frame of no channel started from the queue",
                         REGISTER_FLAGS);
    check_histogram_frame(0, 1'b0, "frame of no channel started from the queue", frame);
    model_enable = 8'h01;
    take_readbacks(1, "FLAGS read behind a frame started from the queue", values);
    if (values.size() == 1)
      check_register_answer(values[0], REGISTER_FLAGS, 32'hFFFF_FFFF, 32'h0,
                            "FLAGS after a refused calibration start and a FLAGS write taken 2 cycles later");
    expect_flags(32'h0, "FLAGS after a refused frame start and a FLAGS write taken 2 cycles later");
    expect_register_bits(REGISTER_STATUS, 32'h1F, 32'h01, "STATUS after a frame start refused for channel 0");
    expect_register(REGISTER_CHANNEL_ENABLE, 32'h1, "CHANNEL_ENABLE written from the queue");

    // A calibration of channel 1 started and aborted from the queue, then the clear
    write_register(REGISTER_FLAGS, 32'h1F);
    set_channel_enable(8'h02);
    rise_before = frame_done_rise_edge;
    model_start_frame();
    send_packet(frame_start_packet());
    commands = '{register_write_packet(REGISTER_CONTROL, 32'h1), register_write_packet(REGISTER_CONTROL, 32'h2),
                 register_write_packet(REGISTER_FLAGS, 32'h10)};
    queue_behind_readout(rise_before, commands, "behind a frame of no shots on channel 1");
    check_histogram_frame(0, 1'b0, "frame of no shots on channel 1", frame);
    take_readbacks(1, "read behind a frame of no shots on channel 1", values);
    if (values.size() == 1)
      check_register_answer(values[0], REGISTER_STATUS, 32'h1F, 32'h0A,
                            "STATUS during the readout of a frame of no shots on channel 1");
    wait_status(32'h1F, 32'h01, 20, "idle after the calibration aborted from the queue");
    expect_flags(32'h0, "FLAGS after a calibration abort and a FLAGS write taken 2 cycles later");
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_000C,
                    "CAL_INCOMPLETE after the calibration aborted from the queue");
    check(histogram_frames.size() == 0, "a refused frame start gave a histogram frame");
  endtask

  // Start a calibration on channel 1, which gets no hits and so runs until it is aborted
  task automatic start_idle_calibration(string what);
    write_register(REGISTER_CONTROL, 32'h1);
    wait_status(32'h1F, 32'h04, 10, what);
  endtask

  // Abort the running calibration and send STATUS reads at a fixed spacing behind the abort, then the tail
  // packets back to back. Each read takes 8 link cycles, more than its readback, so that no command waits.
  task automatic abort_calibration_series(int reads, byte_queue_t tail[$], int tail_answers, string what,
                                          output readback_t values[$]);
    byte_queue_t packets[$];
    readbacks.delete();
    packets.push_back(register_write_packet(REGISTER_CONTROL, 32'h2));
    for (int i = 0; i < reads; i++)
      packets.push_back(register_read_packet(REGISTER_STATUS));
    send_series(packets, SWEEP_READ_GAP);
    send_series(tail, 1);
    take_readbacks(reads + tail_answers, what, values);
  endtask

  // Requests during the bank sweep that ends a calibration: STATUS shows clearing alone, acquisition writes and
  // table reads are accepted, and frame and calibration starts are refused
  task automatic run_sweep_requests();
    readback_t values[$];
    byte_queue_t tail[$];
    string states;
    int sweep_first;
    int sweep_end;
    int phase;
    int slot;
    bit ordered;
    logic [31:0] range_written;
    set_deadline_us(300);

    // Probe the sweep with reads behind an abort
    $display("%s: table read refused during a calibration, STATUS through the end of the calibration",
             stamp_text());
    write_register(REGISTER_FLAGS, 32'h1F);
    start_idle_calibration("calibration for the sweep probe");
    expect_refused_table_read("during a calibration");
    write_register(REGISTER_FLAGS, 32'h1F);
    tail.delete();
    abort_calibration_series(SWEEP_PROBE_READS, tail, 0, "sweep probe", values);
    sweep_first = -1;
    sweep_end = -1;
    phase = 0;
    ordered = 1'b1;
    states = "";
    foreach (values[i]) begin
      logic [4:0] state;
      state = values[i].data[4:0];
      states = {states, $sformatf(" %02h", state)};
      if (state == 5'h10 && phase == 0)
        sweep_first = i;
      if (state == 5'h01 && phase == 1)
        sweep_end = i;
      if (state == 5'h10 && phase <= 1)
        phase = 1;
      else if (state == 5'h01 && phase >= 1)
        phase = 2;
      else if (!(state == 5'h04 && phase == 0))
        ordered = 1'b0;
    end
    $display("%s: STATUS every 8 link cycles after the abort:%s", stamp_text(), states);
    check(ordered && values.size() == SWEEP_PROBE_READS,
          $sformatf("STATUS after a calibration abort is not calibrating, then clearing, then idle:%s", states));
    check(sweep_first >= 0 && sweep_end - sweep_first >= 5,
          $sformatf("sweep probe: clearing seen in reads %0d to %0d, too few to place requests", sweep_first,
                    sweep_end - 1));
    wait_status(32'h1F, 32'h01, 20, "idle after the sweep probe");
    if (sweep_first < 0 || sweep_end - sweep_first < 5)
      return;

    // Write, table read and frame start between two STATUS reads that both fall in the sweep. The first is
    // placed one read after the first one that saw the sweep in the probe, to allow for the phase of the link.
    $display("%s: write, table read and frame start during the sweep", stamp_text());
    slot = sweep_first + 1;
    range_written = 32'h0000_0141;
    write_register(REGISTER_FLAGS, 32'h1F);
    start_idle_calibration("calibration for the sweep accesses");
    tail = '{register_write_packet(REGISTER_RANGE_CYCLES, range_written),
             table_read_packet(TABLE_LEAD, 64 + 40), frame_start_packet(), register_read_packet(REGISTER_STATUS)};
    abort_calibration_series(slot + 1, tail, 2, "sweep accesses", values);
    if (values.size() == slot + 3) begin
      check_register_answer(values[slot], REGISTER_STATUS, 32'h1F, 32'h10, "STATUS before the accesses in the sweep");
      check_register_answer(values[slot + 2], REGISTER_STATUS, 32'h1F, 32'h10,
                            "STATUS after the accesses in the sweep");
      check(values[slot + 1].source == TABLE_LEAD + 1 && values[slot + 1].address == 64 + 40,
            $sformatf("readback of a table read in the sweep wrong: source %0d index 0x%0h",
                      values[slot + 1].source, values[slot + 1].address));
      check_value(values[slot + 1].status, 0, "status of a table read in the sweep");
      check_value(values[slot + 1].data, tables.read(TABLE_LEAD, 64 + 40), "lead entry read in the sweep");
    end
    wait_status(32'h1F, 32'h01, 20, "idle after the sweep accesses");
    expect_flags(32'h11, "FLAGS after a write, a table read and a frame start in the sweep");
    expect_register(REGISTER_RANGE_CYCLES, range_written, "RANGE_CYCLES written in the sweep");
    range_cycles = range_written;
    check(histogram_frames.size() == 0 && frame_done === 1'b0, "a frame start in the sweep started a frame");

    // Calibration start between two STATUS reads in the sweep
    $display("%s: calibration start during the sweep", stamp_text());
    write_register(REGISTER_FLAGS, 32'h1F);
    start_idle_calibration("calibration for the sweep's calibration start");
    tail = '{register_write_packet(REGISTER_CONTROL, 32'h1), register_read_packet(REGISTER_STATUS)};
    abort_calibration_series(slot + 1, tail, 1, "calibration start in the sweep", values);
    if (values.size() == slot + 2) begin
      check_register_answer(values[slot], REGISTER_STATUS, 32'h1F, 32'h10,
                            "STATUS before the calibration start in the sweep");
      check_register_answer(values[slot + 1], REGISTER_STATUS, 32'h1F, 32'h10,
                            "STATUS after the calibration start in the sweep");
    end
    expect_flags(32'h11, "FLAGS after a calibration start in the sweep");

    // A start that was taken would leave a calibration running, so abort it before waiting for idle
    write_register(REGISTER_CONTROL, 32'h2);
    wait_status(32'h1F, 32'h01, 20, "idle after the calibration start in the sweep");
  endtask

  // Change the scan inputs and sample scan_out a quarter period after the rising edge, away from the
  // negative-edge flops at the head of a chain
  int shift_limit = 4096;

  task automatic shift_quarter();
    @(posedge core_clk);
    wait_until_ps(core_edge_ps + period_ps / 4);
  endtask

  // Shift one value into every chain and count the cycles until each scan_out shows it; 0 where none does
  task automatic shift_value(logic value, output int length[4]);
    int shown;
    scan_in = {4{value}};
    length = '{0, 0, 0, 0};
    shown = 0;
    for (int cycle = 1; cycle <= shift_limit && shown < 4; cycle++) begin
      shift_quarter();
      for (int k = 0; k < 4; k++)
        if (length[k] == 0 && scan_out[k] === value) begin
          length[k] = cycle;
          shown++;
        end
    end
  endtask

  // Every clock gate is open while scan_en is high. Where the chains are stitched, ones and then zeros must pass
  // every chain. The RTL has no chains, so every gated register of the register file must then hold the last
  // command's data, which it loads on every cycle of the shift.
  task automatic run_scan_gates();
    logic [31:0] last_data;
    int fill_length[4];
    int drain_length[4];
    bit chains;
    set_deadline_us(1000);
    last_data = 32'h5A3C_96E4;

    // Load the complement, then leave the last command's data in the register file
    $display("%s: clock gates in scan shift", stamp_text());
    for (int a = REGISTER_CHANNEL_ENABLE; a <= REGISTER_CAL_CONTROL; a++)
      write_register(a, ~last_data);
    write_register(REGISTER_ID, last_data);
    wait_cycles(100);

    // Flush every chain with zeros, then shift ones and zeros through it
    receiver_enabled = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b1;
    wait_cycles(4);
    shift_quarter();
    scan_in = 4'h0;
    scan_en = 1'b1;
    repeat (shift_limit)
      shift_quarter();
    shift_value(1'b1, fill_length);
    chains = fill_length[0] != 0 || fill_length[1] != 0 || fill_length[2] != 0 || fill_length[3] != 0;
    if (chains) begin
      shift_value(1'b0, drain_length);
      for (int k = 0; k < 4; k++) begin
        check(fill_length[k] != 0, $sformatf("scan chain %0d passes no one in %0d shift cycles", k, shift_limit));
        check(drain_length[k] == fill_length[k],
              $sformatf("scan chain %0d passes a one in %0d cycles and a zero in %0d", k, fill_length[k],
                        drain_length[k]));
      end
      $display("%s: scan chains of %0d, %0d, %0d and %0d cycles", stamp_text(), fill_length[0], fill_length[1],
               fill_length[2], fill_length[3]);
    end
    shift_quarter();
    scan_en = 1'b0;
    scan_in = 4'h0;

    // Without chains, read every gated register back in functional mode
    if (!chains) begin
      $display("%s: no scan chain, reading the registers loaded in shift", stamp_text());
      wait_cycles(4);
      @(negedge core_clk);
      test_mode = 1'b0;
      wait_cycles(20);
      flush_receiver();
      receiver_enabled = 1'b1;
      for (int a = REGISTER_CHANNEL_ENABLE; a <= REGISTER_CAL_CONTROL; a++)
        expect_register(a, last_data & register_mask(a), $sformatf("register 0x%02h after scan shift", a));
    end

    // Leave test mode inside a reset, since the shift leaves the chip in no defined state
    wait_mid_cycle();
    rst_n = 1'b0;
    reset_fall_ps = now_ps();
    wait_cycles(4);
    test_mode = 1'b0;
    reset_chip();
    wait_cycles(20);
    wait_status(32'h1F, 32'h01, 40, "bank sweep after scan shift");
    expect_reset_state("after scan shift");
  endtask

  // Sustained load: every channel one pulse every 8 cycles
  task automatic run_workload();
    longint fire;
    longint start;
    longint bursts;
    longint accepted;
    word_queue_t frame;
    correction_settings_t load_settings;
    int shots;
    int bursts_per_shot;
    set_deadline_us(3000);
    power_up();

    // Tables that match the tap delays, and a random walk table
    $display("%s: loading tables", stamp_text());
    for (int c = 0; c < CHANNELS; c++) begin
      load_line_tables(c);
      load_walk_table(c, 1500, 2000);
    end
    load_settings = reset_settings();
    load_settings.period_ps = period_ps;
    load_settings.walk_base = 1000;
    load_settings.walk_shift = 10;
    load_settings.laser_offset_ps = 700;
    load_settings.bin_shift = 14;
    set_settings(load_settings);
    shots = 2;
    bursts_per_shot = 125;
    set_channel_enable(8'hFF);
    write_register(REGISTER_LASER, 32'h0000_0401);
    write_register(REGISTER_SHOTS_PER_FRAME, shots);
    set_range(bursts_per_shot * 8 + 40);
    expect_valid_flags("valid flags after loading every table");
    start_frame();

    // Each shot: bursts of one pulse a channel, channel c in cycle c of every 8
    $display("%s: %0d shots of %0d bursts", stamp_text(), shots, bursts_per_shot);
    bursts = 0;
    for (int s = 0; s < shots; s++) begin
      fire_shot(fire);
      start = fire + 12;
      for (int i = 0; i < bursts_per_shot; i++)
        for (int c = 0; c < CHANNELS; c++)
          pulse(c, edge_time_ps(start + 8 * i + c) + random_phase_ps(), 2000 + $urandom_range(0, 26000));
      bursts += bursts_per_shot;
      wait_until_ps(edge_time_ps(fire + range_cycles + 30));
    end
    check_histogram_frame(shots, 1'b0, "workload frame", frame);

    // Events accepted, from the frame: histogram counts and out-of-range counts
    accepted = frame_events(frame) + frame_counter_sum(frame, 3);
    $display("%s: %0d pulses sent, %0d counted, %0d out of range, %0d overflowed, %0d leads dropped", stamp_text(),
             bursts * CHANNELS, frame_events(frame), frame_counter_sum(frame, 3), frame_counter_sum(frame, 0),
             frame_counter_sum(frame, 1));
    check_value(accepted, bursts * CHANNELS, "events accepted in the workload frame");
    $display("FIGURE events_per_1000_cycles %0d", (accepted * 1000) / (bursts * 8));
  endtask

  // Tables that match the tap delays on the given channels, with a small random walk table
  task automatic load_channels(logic [7:0] mask, int offset_span = 1500, int slope_span = 2000);
    $display("%s: loading tables of channels %08b", stamp_text(), mask);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        load_line_tables(c);
        load_walk_table(c, offset_span, slope_span);
      end
  endtask

  // Compare a frame in which FIFO overflow may have dropped events from the marked bins: there the chip may count
  // less than the model, and each channel's overflow_count must equal what its marked bins lost
  function automatic longint compare_lossy_frame(word_queue_t got, word_queue_t want, string what);
    longint lost[CHANNELS];
    longint total;
    int mismatches;
    mismatches = 0;
    total = 0;
    if (got.size() != want.size()) begin
      fail($sformatf("%s: %0d words, expected %0d", what, got.size(), want.size()));
      return 0;
    end
    for (int c = 0; c < CHANNELS; c++)
      lost[c] = 0;
    for (int i = 0; i < HISTOGRAM_WORDS - 2; i++) begin
      begin
        int c;
        int b;
        bit ok;
        ok = (got[i] === want[i]);
        if (i >= HEADER_WORDS && i < HEADER_WORDS + CHANNELS * BINS) begin
          c = (i - HEADER_WORDS) / BINS;
          b = (i - HEADER_WORDS) % BINS;
          if (loss_bins[c][b]) begin
            ok = got[i] <= want[i];
            lost[c] += want[i] - got[i];
          end
        end else if (i >= HEADER_WORDS + CHANNELS * BINS && (i - HEADER_WORDS - CHANNELS * BINS) % 5 == 0)
          ok = 1'b1;
        if (!ok) begin
          mismatches++;
          if (mismatches <= 12)
            $display("%s: %s word %0d (%s): expected %0d, chip gave %0d", stamp_text(), what, i,
                     histogram_word_name(i), want[i], got[i]);
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d words differ from the model", what, mismatches));
    for (int c = 0; c < CHANNELS; c++) begin
      check_value(got[HEADER_WORDS + CHANNELS * BINS + 5 * c], lost[c],
                  $sformatf("%s: overflow_count of channel %0d against the events missing from its bins", what, c));
      total += lost[c];
    end
    return total;
  endfunction

  // Every channel returns in one cycle, alone and in trains of bursts 7 and 8 cycles apart
  task automatic run_burst();
    longint fire;
    longint start;
    longint lost;
    word_queue_t frame;
    word_queue_t want;
    correction_settings_t burst_settings;
    set_deadline_us(3000);
    power_up();
    load_channels(8'hFF);
    burst_settings = reset_settings();
    burst_settings.period_ps = period_ps;
    burst_settings.walk_base = 1000;
    burst_settings.walk_shift = 10;
    burst_settings.bin_shift = 15;
    set_settings(burst_settings);
    set_channel_enable(8'hFF);
    write_register(REGISTER_LASER, 32'h0000_0401);
    write_register(REGISTER_SHOTS_PER_FRAME, 1);
    set_range(1100);
    for (int c = 0; c < CHANNELS; c++)
      for (int b = 0; b < BINS; b++)
        loss_bins[c][b] = 1'b0;
    start_frame();
    fire_shot(fire);

    // The drain of one burst is measured as the shortest burst spacing that a long train passes without loss:
    // a burst that needs N cycles through the arbiter leaves a growing backlog behind bursts fewer than N cycles
    // apart, which the two-entry FIFOs soon turn into counted overflows. Bursts 7 cycles apart are outside the
    // specification (one pulse every 8 cycles), so only their losses and counts are checked, not their bins.
    $display("%s: 60 bursts 7 cycles apart, 10 single bursts, 44 bursts 8 cycles apart", stamp_text());
    start = fire + 10;
    for (int b = 0; b < 60; b++)
      for (int c = 0; c < CHANNELS; c++)
        pulse(c, edge_time_ps(start + 7 * b) + random_phase_ps(), 2000 + $urandom_range(0, 15000));

    // Single bursts: all eight leads fall between the same two sampling edges, at random phases
    for (int b = 0; b < 10; b++)
      for (int c = 0; c < CHANNELS; c++)
        pulse(c, edge_time_ps(fire + 450 + 30 * b) + random_phase_ps(), 2000 + $urandom_range(0, 40000));
    for (int b = 0; b < 44; b++)
      for (int c = 0; c < CHANNELS; c++)
        pulse(c, edge_time_ps(fire + 740 + 8 * b) + random_phase_ps(), 2000 + $urandom_range(0, 15000));
    loss_marking = 1'b1;
    wait_until_ps(edge_time_ps(start + 7 * 60 + 12));
    loss_marking = 1'b0;
    wait_until_ps(edge_time_ps(fire + range_cycles + 10));

    model_acquiring = 1'b0;
    for (int i = 0; i < 50000 && histogram_frames.size() == 0; i++)
      #100;
    if (histogram_frames.size() == 0) begin
      fail("no histogram frame after the burst shot");
      return;
    end
    frame = histogram_frames.pop_front();
    for (int c = 0; c < CHANNELS; c++)
      expected.take_counters(c, frontend[c]);
    want = expected.frame(frame_number, 1, 1'b0);
    frame_number++;
    lost = compare_lossy_frame(frame, want, "burst frame");
    $display("%s: %0d events lost behind bursts 7 cycles apart, none elsewhere", stamp_text(), lost);
    check(lost > 0, "bursts 7 cycles apart lose nothing, so the drain is not measured");
    $display("FIGURE burst_drain_cycles %0d", lost > 0 ? 8 : 7);
  endtask

  // Ambient hits on the given channels: one pulse every 10 to 14 cycles each, at random phases
  task automatic ambient_hits(logic [7:0] mask, int pulses, longint first_edge);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        longint edge_index;
        edge_index = first_edge + c;
        for (int i = 0; i < pulses; i++) begin
          pulse(c, edge_time_ps(edge_index) + random_phase_ps(), 1500 + $urandom_range(0, 25000));
          edge_index += 10 + $urandom_range(0, 4);
        end
      end
  endtask

  // Start a calibration in the chip and the model; start is the edge count at the start
  task automatic start_calibration(int timeout_units, int log2_hits, output longint start);
    write_register(REGISTER_CAL_CONTROL, {16'(timeout_units), 16'(log2_hits)});
    write_register(REGISTER_FLAGS, 32'h1F);
    write_register(REGISTER_CONTROL, 32'h1);
    start = core_edge_count;
    clear_calibration_counts();
    model_calibrating = 1'b1;
    model_acquiring = 1'b1;
  endtask

  // Calibrate the enabled channels from the given hits; returns once the chip is idle again
  task automatic calibrate(logic [7:0] hit_mask, int pulses, longint first_offset, int timeout_units,
                           int idle_tries, string what, int abort_after = 0, int log2_hits = 10,
                           int spacing = 12);
    longint start;
    $display("%s: %s", stamp_text(), what);
    start_calibration(timeout_units, log2_hits, start);
    for (int c = 0; c < CHANNELS; c++)
      if (hit_mask[c])
        for (int i = 0; i < pulses; i++)
          pulse(c, edge_time_ps(start + first_offset + spacing * i + c) + random_phase_ps(),
                1500 + $urandom_range(0, 18000));
    wait_status(32'h04, 32'h04, 10, "calibration start");
    if (abort_after > 0) begin
      wait_until_ps(edge_time_ps(start + first_offset + spacing * (pulses > 0 ? pulses - 1 : 0) + abort_after));
      write_register(REGISTER_CONTROL, 32'h2);
    end else
      wait_cycles(first_offset + spacing * pulses);
    wait_status(32'h1F, 32'h01, idle_tries, $sformatf("idle after %s", what));
    model_calibrating = 1'b0;
    model_acquiring = 1'b0;
  endtask

  // Compare one line's table with the model's entries; returns the mismatch count
  task automatic compare_line(int table_number, int channel, int entries[TAPS], output int mismatches);
    logic [31:0] values[$];
    mismatches = 0;
    read_table_entries(table_number, channel * 64, 64, values);
    for (int k = 0; k < values.size(); k++)
      if (values[k] !== entries[k]) begin
        mismatches++;
        if (mismatches <= 4 && trace_fronts)
          $display("%s: %s entry %0d of channel %0d: %0d against %0d", stamp_text(),
                   table_number == TABLE_LEAD ? "lead" : "trail", k, channel, values[k], entries[k]);
      end
    if (values.size() != 64)
      mismatches = 64;
  endtask

  function automatic void line_entries(int table_number, int channel, output int entries[TAPS]);
    for (int k = 0; k < TAPS; k++)
      entries[k] = tables.read(table_number, channel * 64 + k);
  endfunction

  // Calibration from ambient hits, a dark channel ended by its time-out and by an abort, and the first frame
  task automatic run_calibration();
    int built[TAPS];
    int old_entries[TAPS];
    int mismatches;
    int old_mismatches;
    logic [31:0] data;
    longint fire;
    word_queue_t frame;
    correction_settings_t frame_settings;
    set_deadline_us(3500);
    power_up();

    // Walk tables for the frame after calibration, and an old lead table on the dark channel
    for (int c = 0; c < 3; c++)
      load_walk_table(c, 800, 1200);
    for (int k = 0; k < TAPS; k++) begin
      write_table(TABLE_LEAD, 2 * 64 + k, 1000 + 37 * k);
      tables.write(TABLE_LEAD, 2 * 64 + k, 1000 + 37 * k);
    end
    write_register(REGISTER_PERIOD_PS, period_ps);
    settings.period_ps = period_ps;
    calibration_target = 1 << 10;

    // Channels 0 and 1 with ambient hits: the calibration ends when their four lines are built
    set_channel_enable(8'h03);
    calibrate(8'h03, calibration_target + 40, 20, 0, 200, "calibration of channels 0 and 1");
    for (int c = 0; c < 2; c++)
      check_value(calibration_events[c], calibration_target, $sformatf("model calibration events of channel %0d", c));
    expect_flags(32'h0, "FLAGS after a calibration that completed");
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0, "CAL_INCOMPLETE after a calibration that completed");
    for (int c = 0; c < 2; c++) begin
      build_table(calibration_lead_counts[c], 10, period_ps, built);
      tables.load_line(TABLE_LEAD, c, built);
      compare_line(TABLE_LEAD, c, built, mismatches);
      check_value(mismatches, 0, $sformatf("calibrated lead entries of channel %0d that differ from the model", c));
      build_table(calibration_trail_counts[c], 10, period_ps, built);
      tables.load_line(TABLE_TRAIL, c, built);
      compare_line(TABLE_TRAIL, c, built, mismatches);
      check_value(mismatches, 0, $sformatf("calibrated trail entries of channel %0d that differ from the model", c));
    end
    expect_valid_flags("valid flags after the calibration");

    // DR-13: channel 2 dark, channel 0 done about 60 cycles before the time-out, then before an abort. Line 0 is
    // then being built and may be finished or not written; line 1 has not begun and must keep its old table.
    set_channel_enable(8'h05);
    for (int e = 0; e < 2; e++) begin
      string ending;
      ending = (e == 0) ? "time-out" : "abort";
      if (e == 0)
        calibrate(8'h01, calibration_target, 13 * 1024 - 60 - 12 * (calibration_target - 1), 13, 60,
                  "calibration with channel 2 dark, ended by its time-out");
      else
        calibrate(8'h01, calibration_target, 40, 0, 60, "calibration with channel 2 dark, aborted", 30);
      expect_flags(e == 0 ? 32'h8 : 32'h10, e == 0 ? "FLAGS after the time-out" : "FLAGS after the abort");
      read_register(REGISTER_CAL_INCOMPLETE, data);
      check((data & 32'hFFFF_FFFE) == 32'h32,
            $sformatf("CAL_INCOMPLETE after the %s is 0x%0h: lines 1, 4 and 5 must be flagged, line 0 may be",
                      ending, data));
      line_entries(TABLE_TRAIL, 0, old_entries);
      build_table(calibration_trail_counts[0], 10, period_ps, built);
      compare_line(TABLE_TRAIL, 0, old_entries, old_mismatches);
      compare_line(TABLE_TRAIL, 0, built, mismatches);
      check(old_mismatches == 0,
            $sformatf("trail table of channel 0 written by a line whose build began after the %s: %0d entries %s",
                      ending, old_mismatches, mismatches == 0 ? "now hold the new table" : "changed"));
      if (mismatches == 0)
        tables.load_line(TABLE_TRAIL, 0, built);
      line_entries(TABLE_LEAD, 0, old_entries);
      build_table(calibration_lead_counts[0], 10, period_ps, built);
      compare_line(TABLE_LEAD, 0, old_entries, old_mismatches);
      compare_line(TABLE_LEAD, 0, built, mismatches);
      check(old_mismatches == 0 || mismatches == 0,
            $sformatf("lead table of channel 0 half written at the %s: %0d old and %0d new entries differ",
                      ending, old_mismatches, mismatches));
      check(data[0] == (old_mismatches == 0 && mismatches != 0), "CAL_INCOMPLETE bit 0 against the lead table");
      if (mismatches == 0)
        tables.load_line(TABLE_LEAD, 0, built);
      line_entries(TABLE_LEAD, 2, old_entries);
      compare_line(TABLE_LEAD, 2, old_entries, mismatches);
      check_value(mismatches, 0, "lead entries of the dark channel changed by the calibration");
    end

    // DR-13: the dark channel alone, ended by an abort
    set_channel_enable(8'h04);
    calibrate(8'h00, 0, 0, 0, 20, "calibration of the dark channel, aborted", 2000);
    expect_flags(32'h10, "FLAGS after the calibration abort");
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_0030, "CAL_INCOMPLETE after the abort");
    expect_valid_flags("valid flags after the abort");

    // Hits after the end of calibration are not counted anywhere
    ambient_hits(8'h03, 40, core_edge_count + 20);
    wait_cycles(600);

    // DR-4: the first frame after calibration holds only its own returns
    $display("%s: first frame after calibration", stamp_text());
    frame_settings = reset_settings();
    frame_settings.period_ps = period_ps;
    frame_settings.walk_base = 800;
    frame_settings.walk_shift = 10;
    frame_settings.bin_shift = 6;
    set_settings(frame_settings);
    set_channel_enable(8'h03);
    write_register(REGISTER_LASER, 32'h0000_0401);
    write_register(REGISTER_SHOTS_PER_FRAME, 2);
    set_range(60);
    start_frame();
    for (int s = 0; s < 2; s++) begin
      fire_shot(fire);
      for (int c = 0; c < 2; c++) begin
        pulse(c, edge_time_ps(fire + 4) + random_phase_ps(), 2000 + $urandom_range(0, 15000));
        pulse(c, edge_time_ps(fire + 16) + random_phase_ps(), 2000 + $urandom_range(0, 15000));
        pulse(c, edge_time_ps(fire + 30) + random_phase_ps(), 2000 + $urandom_range(0, 15000));
      end
      wait_until_ps(edge_time_ps(fire + range_cycles + 6));
    end
    check_histogram_frame(2, 1'b0, "first frame after calibration", frame);

    // Every channel with 2^11 hits a line: a line is done only at its 2048th increment, its entries scale by
    // 2^-12, and each line is built from its own bank. Hits 18 cycles apart on each channel stay within a
    // grant every other cycle, so no FIFO overflows.
    wait_status(32'h1F, 32'h01, 20, "idle before the calibration of every channel");
    calibration_target = 1 << 11;
    set_channel_enable(8'hFF);
    calibrate(8'hFF, calibration_target + 40, 20, 0, 400, "calibration of every channel with 2^11 hits a line", 0, 11,
              18);
    for (int c = 0; c < CHANNELS; c++)
      check_value(calibration_events[c], calibration_target,
                  $sformatf("model calibration events of channel %0d at 2^11 hits", c));
    expect_flags(32'h0, "FLAGS after a calibration of 2^11 hits");
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0, "CAL_INCOMPLETE after a calibration of 2^11 hits");
    expect_register_bits(REGISTER_CAL_CONTROL, 32'hF, 32'hB, "CAL_CONTROL.cal_log2_hits as written");
    for (int c = 0; c < CHANNELS; c++) begin
      build_table(calibration_lead_counts[c], 11, period_ps, built);
      tables.load_line(TABLE_LEAD, c, built);
      build_table(calibration_trail_counts[c], 11, period_ps, built);
      tables.load_line(TABLE_TRAIL, c, built);
    end
    expect_valid_flags("valid flags after the calibration of every channel");

    // Read channel 0 whole, and of every other line the entries that sum its codes up to 55
    for (int t = TABLE_LEAD; t <= TABLE_TRAIL; t++) begin
      line_entries(t, 0, built);
      compare_line(t, 0, built, mismatches);
      check_value(mismatches, 0, $sformatf("%s entries of channel 0 at 2^11 hits that differ from the model",
                                           t == TABLE_LEAD ? "lead" : "trail"));
      for (int c = 1; c < CHANNELS; c++) begin
        logic [31:0] values[$];
        read_table_entries(t, c * 64 + 48, 8, values);
        mismatches = 0;
        foreach (values[k])
          if (values[k] !== tables.read(t, c * 64 + 48 + k))
            mismatches++;
        check_value(mismatches, 0, $sformatf("%s entries 48 to 55 of channel %0d at 2^11 hits that differ from the model",
                                             t == TABLE_LEAD ? "lead" : "trail", c));
      end
    end
  endtask

  // Correction arithmetic with random tables and settings
  task automatic run_correction();
    longint fire;
    longint straddle_lead;
    word_queue_t frame;
    correction_settings_t frame_settings;
    int widths[3];
    set_deadline_us(3000);
    power_up();

    // Random line and walk tables on three channels
    $display("%s: random tables", stamp_text());
    for (int c = 0; c < 3; c++) begin
      for (int t = TABLE_LEAD; t <= TABLE_TRAIL; t++)
        for (int k = 0; k < TAPS; k++) begin
          int value;
          value = $urandom_range(0, 14000);
          if (k == 20 && c == 2)
            value = 65535;
          if (k == 25 && c == 1)
            value = 0;
          write_table(t, c * 64 + k, value);
          tables.write(t, c * 64 + k, value);
        end
      for (int b = 0; b < 32; b++) begin
        logic [31:0] entry;
        entry = $urandom();
        if (b == 0)
          entry = 32'h7FFF_8000;
        if (b == 31)
          entry = 32'h8000_7FFF;
        write_table(TABLE_WALK, c * 32 + b, entry);
        tables.write(TABLE_WALK, c * 32 + b, entry);
      end
    end
    set_channel_enable(8'h07);
    write_register(REGISTER_LASER, 32'h0000_0301);

    // Two frames: wide bins with large walk and offsets, then 16 ps bins
    for (int f = 0; f < 2; f++) begin
      frame_settings = reset_settings();
      if (f == 0) begin
        frame_settings.period_ps = 8000 + $urandom_range(0, 1000);
        frame_settings.walk_base = 3000;
        frame_settings.walk_shift = 9;
        frame_settings.laser_offset_ps = -25000;
        frame_settings.window_start = -40000;
        frame_settings.bin_shift = 10;
      end else begin
        frame_settings.period_ps = period_ps;
        frame_settings.walk_base = -6000;
        frame_settings.walk_shift = 11;
        frame_settings.laser_offset_ps = 3000;
        frame_settings.window_start = 8 * period_ps - 5000;
        frame_settings.bin_shift = 4;
        for (int c = 0; c < 3; c++)
          for (int b = 0; b < 32; b++) begin
            logic [31:0] entry;
            entry = {16'($urandom_range(0, 4000) - 2000), 16'($urandom_range(0, 4000) - 2000)};
            write_table(TABLE_WALK, c * 32 + b, entry);
            tables.write(TABLE_WALK, c * 32 + b, entry);
          end
      end
      $display("%s: frame %0d: period %0d, walk base %0d shift %0d, laser offset %0d, window %0d, bin shift %0d",
               stamp_text(), f, frame_settings.period_ps, frame_settings.walk_base, frame_settings.walk_shift,
               frame_settings.laser_offset_ps, frame_settings.window_start, frame_settings.bin_shift);
      set_settings(frame_settings);
      write_register(REGISTER_SHOTS_PER_FRAME, f == 0 ? 5 : 9);
      set_range(f == 0 ? 90 : 30);
      walk_below = 0;
      walk_inside = 0;
      walk_beyond = 0;
      start_frame();
      for (int s = 0; s < (f == 0 ? 5 : 9); s++) begin
        fire_shot(fire);

        // Widths below walk_base, inside the 32 walk bins and beyond them
        for (int c = 0; c < 3; c++) begin
          widths = '{1000 + $urandom_range(0, 1800), 3200 + $urandom_range(0, 15000), 25000 + $urandom_range(0, 45000)};
          if (f == 1)
            widths[2] = 70000 + $urandom_range(0, 10000);
          pulse(c, edge_time_ps(fire + (f == 0 ? 3 + c : 8)) + random_phase_ps(), widths[(s + c) % 3]);
          if (f == 0) begin
            pulse(c, edge_time_ps(fire + 20 + c) + random_phase_ps(), widths[(s + c + 1) % 3]);
            pulse(c, edge_time_ps(fire + 40 + c) + random_phase_ps(), widths[(s + c + 2) % 3]);
          end
        end

        // DR-10: a lead near the end of this window and its trail after the next laser fire
        if (s == 1 || s == 5) begin
          straddle_lead = edge_time_ps(fire + range_cycles - 3) + random_phase_ps();
          schedule_edge(0, straddle_lead, 1'b1);
          wait_until_ps(edge_time_ps(fire + range_cycles + 1));
          fire_shot(fire);
          schedule_edge(0, edge_time_ps(fire + 4) + random_phase_ps(), 1'b0);
          s++;
        end
        wait_until_ps(edge_time_ps(fire + range_cycles + 6));
      end
      check_histogram_frame(f == 0 ? 5 : 9, 1'b0, $sformatf("correction frame %0d", f), frame);
      $display("%s: %0d counted, %0d out of range; walk %0d below walk_base, %0d inside, %0d beyond bin 31",
               stamp_text(), frame_events(frame), frame_counter_sum(frame, 3), walk_below, walk_inside, walk_beyond);
      check(frame_counter_sum(frame, 3) > 0 && frame_events(frame) > 0, "frame has no returns in or out of range");
      check(walk_beyond > 0 && walk_inside > 0 && (f == 1 || walk_below > 0),
            "frame misses a walk position: below walk_base, inside the bins or beyond bin 31");
    end
  endtask

  // Same-bin increments, saturation, a bin across a frame boundary, and the first frame after a calibration
  task automatic run_histogram();
    longint fire;
    longint start;
    longint train_period;
    word_queue_t frame;
    correction_settings_t frame_settings;
    int train_pulses[2];
    longint drain;
    set_deadline_us(4000);
    power_up();
    load_channels(8'h03, 0, 0);

    // DR-4: a calibration that counts ambient hits into bins 0 to 127 and is aborted while the hits go on.
    // Eight channels at one hit every 10 to 14 cycles outrun a grant every other cycle, so every FIFO is
    // full at the abort, and the drain must take its events in before the banks are swept. The settings of
    // frame 1 are written first: with 2^30 ps bins, an event that escaped the drain would stay in bin 0.
    $display("%s: calibration aborted in ambient hits", stamp_text());
    frame_settings = reset_settings();
    frame_settings.period_ps = period_ps;
    frame_settings.bin_shift = 30;
    set_settings(frame_settings);
    set_channel_enable(8'hFF);
    write_register(REGISTER_CAL_CONTROL, 32'h0000_000A);
    write_register(REGISTER_CONTROL, 32'h1);
    wait_status(32'h04, 32'h04, 10, "calibration start");
    start = core_edge_count + 20;
    ambient_hits(8'hFF, 150, start);
    wait_cycles(20 + 900);
    write_register(REGISTER_CONTROL, 32'h2);
    wait_status(32'h1F, 32'h01, 20, "idle after the abort");
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_FFFF, "CAL_INCOMPLETE after the abort");
    wait_until_ps(edge_time_ps(start + 150 * 14 + 40));
    set_channel_enable(8'h03);

    // Frame 1: every return of a channel in bin 0, so consecutive increments always meet one bin
    write_register(REGISTER_LASER, 32'h0000_0401);
    write_register(REGISTER_SHOTS_PER_FRAME, 2);
    set_range(36000);
    start_frame();

    // DR-5: pairs of returns whose events are one and two cycles apart, on channel 0
    $display("%s: same-bin increments one and two cycles apart", stamp_text());
    fire_shot(fire);
    for (int i = 0; i < 24; i++) begin
      start = edge_time_ps(fire + 10 + 24 * i) + random_phase_ps();
      pulse(0, start, 2000);
      pulse(0, start + (i % 2 == 0 ? 9000 : 17600) + $urandom_range(0, 300), 2000);
    end

    // Saturation: trains of one pulse every 1.05 cycles on channel 1, in both windows of the frame
    $display("%s: saturating bin 0 of bank 1", stamp_text());
    train_period = (period_ps * 105) / 100;
    for (int s = 0; s < 2; s++) begin
      if (s == 1) begin
        wait_until_ps(edge_time_ps(fire + range_cycles + 2));
        fire_shot(fire);
      end
      start = edge_time_ps(fire + (s == 0 ? 620 : 20)) + 300;
      train_pulses[s] = ((range_cycles - 700) * period_ps) / train_period;
      pulse_train(1, start, train_period, train_period / 2, train_pulses[s]);
      wait_until_ps(start + longint'(train_pulses[s]) * train_period + 50_000);
    end
    check(expected.counts[1][0] == 65535, $sformatf("the model's bank 1 bin 0 holds %0d", expected.counts[1][0]));
    $display("%s: %0d returns in bank 1, bank 0 holds %0d", stamp_text(), events_pushed[1], expected.counts[0][0]);

    // Last returns of frame 1 into bank 0 bin 0, just before the window closes
    pulse(0, edge_time_ps(fire + range_cycles - 30) + random_phase_ps(), 3000);
    pulse(0, edge_time_ps(fire + range_cycles - 12) + random_phase_ps(), 3000);
    wait_until_ps(edge_time_ps(fire + range_cycles + 4));
    check_histogram_frame(2, 1'b0, "frame with a saturated bin", frame);
    check_value(frame[HEADER_WORDS + BINS], 65535, "saturated count of bank 1 bin 0");

    // The drain of a frame that ends with no event open, from the cycle after the last window's last open cycle
    drain = frame_done_rise_edge - (fire + range_cycles + 1);
    $display("%s: frame_done %0d cycles after the frame's last shots-phase cycle", stamp_text(), drain);

    // Frame 2: its first return lands in the bin that ended frame 1
    $display("%s: first return of the next frame in the same bin", stamp_text());
    write_register(REGISTER_SHOTS_PER_FRAME, 1);
    set_range(40);
    start_frame();
    fire_shot(fire);
    pulse(0, edge_time_ps(fire + 3) + random_phase_ps(), 3000);
    pulse(1, edge_time_ps(fire + 3) + random_phase_ps(), 3000);
    wait_until_ps(edge_time_ps(fire + range_cycles + 4));
    check_histogram_frame(1, 1'b0, "frame after the saturated frame", frame);
    check_value(frame[HEADER_WORDS], 1, "bank 0 bin 0 in the frame after");
    check_value(frame_done_rise_edge, fire + range_cycles + 1 + drain,
                "frame_done rise edge of a frame that ends with no event open");

    // Returns whose trail comes after the last window, in frames of one and two shots
    $display("%s: returns whose trail comes after the last window", stamp_text());
    load_channels(8'hFC);
    frame_settings = reset_settings();
    frame_settings.period_ps = period_ps;
    frame_settings.walk_shift = 13;
    frame_settings.bin_shift = 11;
    set_settings(frame_settings);
    set_channel_enable(8'hFF);
    set_range(LATE_RANGE);
    late_trail_frame(1, drain, "frame of one shot with late trails");
    late_trail_frame(2, drain, "frame of two shots with late trails");
    trail_wait_end_frame(drain);
  endtask

  // Lead of channel c first seen c % 4 cycles before the window's last open cycle ends, and its trail the given
  // number of cycles after the lead, always after the window
  localparam int LATE_RANGE = 60;
  localparam int LATE_TRAIL_CYCLES[CHANNELS] = '{3, 5, 7, 10, 12, 15, 17, 20};

  // Time at which a front enters the line so that the given sampling edge is the first to see it
  function automatic longint first_seen_ps(longint edge_index, int tap_ps);
    return edge_time_ps(edge_index) - tap_ps - longint'($urandom_range(30, period_ps - tap_ps - 30));
  endfunction

  // Drive a late return on every channel for the window of a shot fired at edge fire, and a pulse 4 cycles after
  // its trail that must not count after the last window; returns the edge that first sees the last late trail
  function automatic longint late_returns(longint fire);
    longint last_trail;
    last_trail = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      longint lead_edge;
      longint trail_edge;
      lead_edge = fire + range_cycles - 1 - c % 4;
      trail_edge = lead_edge + LATE_TRAIL_CYCLES[c];
      schedule_edge(c, first_seen_ps(lead_edge, tdc_line_cells_pkg::rise_ps), 1'b1);
      schedule_edge(c, first_seen_ps(trail_edge, tdc_line_cells_pkg::fall_ps), 1'b0);
      pulse(c, edge_time_ps(trail_edge + 4) + random_phase_ps(), 3000);
      if (trail_edge > last_trail)
        last_trail = trail_edge;
    end
    return last_trail;
  endfunction

  // Frame whose every window ends with an event open on every channel. The open events of the last window wait
  // for their trails, and frame_done rises the drain's cycles after the wait ends, 3 edges after the edge that
  // first sees the last trail.
  task automatic late_trail_frame(int shots, longint drain, string what);
    longint fire;
    longint last_trail;
    longint rise_before;
    longint rise;
    int events_before[CHANNELS];
    word_queue_t frame;
    write_register(REGISTER_SHOTS_PER_FRAME, shots);
    start_frame();
    rise_before = frame_done_rise_edge;
    finish_close_edge = -1;
    for (int c = 0; c < CHANNELS; c++)
      events_before[c] = events_pushed[c];
    for (int s = 0; s < shots; s++) begin
      if (s > 0)
        wait_until_ps(edge_time_ps(last_trail + 10));
      fire_shot(fire);
      if (s == shots - 1)
        finish_edge = fire + range_cycles;
      last_trail = late_returns(fire);
    end
    wait_frame_done(rise_before, 400, what, rise);
    $display("%s: %s: last lead accepted at edge %0d, last trail first seen by edge %0d, frame_done at edge %0d",
             stamp_text(), what, fire + range_cycles - 1, last_trail, rise);
    $display("%s: %s: frame_done %0d cycles after the edge that first sees the last trail", stamp_text(), what,
             rise - last_trail);
    check_value(finish_close_edge, last_trail, $sformatf("%s: model edge of the last trail taken", what));
    check_value(rise, last_trail + 3 + drain, $sformatf("%s: frame_done rise edge", what));
    check_histogram_frame(shots, 1'b0, what, frame);
    for (int c = 0; c < CHANNELS; c++) begin
      check_value(events_pushed[c] - events_before[c], shots, $sformatf("%s: model events of channel %0d", what, c));
      if (frame.size() == HISTOGRAM_WORDS) begin
        longint counted;
        counted = frame[HEADER_WORDS + CHANNELS * BINS + 5 * c + 3];
        for (int b = 0; b < BINS; b++)
          counted += frame[HEADER_WORDS + c * BINS + b];
        check_value(counted, shots, $sformatf("%s: returns of channel %0d counted", what, c));
      end
    end
  endtask

  // Frame whose open events get their trails at the end of the trail wait. With L the last edge that accepts a
  // lead, channels 0 to 3 see their trail at edge L+1025, the last one taken, and channels 4 to 7 at L+1026, after
  // the wait, so their events are discarded without a count. The drain then counts from the end of the wait,
  // which comes before the last trail's event is pushed.
  task automatic trail_wait_end_frame(longint drain);
    longint fire;
    longint last_open;
    longint rise_before;
    longint rise;
    int events_before[CHANNELS];
    word_queue_t frame;
    write_register(REGISTER_SHOTS_PER_FRAME, 1);
    start_frame();
    rise_before = frame_done_rise_edge;
    finish_close_edge = -1;
    for (int c = 0; c < CHANNELS; c++)
      events_before[c] = events_pushed[c];
    fire_shot(fire);
    finish_edge = fire + range_cycles;
    last_open = fire + range_cycles - 1;
    for (int c = 0; c < CHANNELS; c++) begin
      schedule_edge(c, first_seen_ps(last_open - c % 4, tdc_line_cells_pkg::rise_ps), 1'b1);
      schedule_edge(c, first_seen_ps(last_open + (c < 4 ? 1025 : 1026), tdc_line_cells_pkg::fall_ps), 1'b0);
    end
    wait_frame_done(rise_before, 1400, "trail wait end", rise);
    $display("%s: trail wait end: last lead accepted at edge %0d, frame_done at edge %0d", stamp_text(), last_open,
             rise);
    check_value(finish_close_edge, last_open + 1025, "trail wait end: model edge of the last trail taken");
    check_value(rise, last_open + 1026 + drain, "trail wait end: frame_done rise edge");
    check_histogram_frame(1, 1'b0, "frame with trails at the end of the trail wait", frame);
    for (int c = 0; c < CHANNELS; c++) begin
      int want;
      want = c < 4 ? 1 : 0;
      check_value(events_pushed[c] - events_before[c], want,
                  $sformatf("trail wait end: model events of channel %0d", c));
      if (frame.size() == HISTOGRAM_WORDS) begin
        longint counted;
        counted = 0;
        for (int k = 0; k < 5; k++)
          counted += frame[HEADER_WORDS + CHANNELS * BINS + 5 * c + k];
        for (int b = 0; b < BINS; b++)
          counted += frame[HEADER_WORDS + c * BINS + b];
        check_value(counted, want, $sformatf("trail wait end: returns and drops of channel %0d", c));
      end
    end
  endtask

  // Uplink frames against the model, and a corrupted frame that the receiver rejects
  task automatic run_uplink();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] status;
    longint fire;
    longint edges_before;
    longint time_before;
    word_queue_t frame;
    word_queue_t corrupted;
    correction_settings_t frame_settings;
    set_deadline_us(1500);
    power_up();
    load_channels(8'h01);

    // Readback frames of each source, word for word
    $display("%s: readback frames", stamp_text());
    expect_register(REGISTER_ID, CHIP_ID, "ID");
    check(same_words(last_readback_words, readback_frame(8'h00, 8'h00, 16'h0000, CHIP_ID)), "ID readback frame");
    value = $urandom();
    write_register(REGISTER_LASER_OFFSET_PS, value);
    expect_register(REGISTER_LASER_OFFSET_PS, value, "LASER_OFFSET_PS");
    check(same_words(last_readback_words, readback_frame(8'h00, 8'h00, 16'h000A, value)), "register readback frame");
    expect_register(8'h77, 32'h0, "unlisted register");
    check(same_words(last_readback_words, readback_frame(8'h00, 8'h00, 16'h0077, 32'h0)), "unlisted readback frame");
    for (int t = TABLE_LEAD; t <= TABLE_WALK; t++) begin
      logic [15:0] index;
      index = (t == TABLE_WALK) ? 16'h0011 : 16'h0023;
      read_table(t, index, data, status);
      check_value(data, tables.read(t, index), $sformatf("table %0d entry %0d", t, index));
      check(same_words(last_readback_words, readback_frame(t + 1, 8'h00, index, tables.read(t, index))),
            $sformatf("readback frame of table %0d", t));
    end
    write_register(REGISTER_LASER_OFFSET_PS, 32'h0);

    // Histogram frame with returns; reads sent during its readout answer after it
    $display("%s: histogram frame", stamp_text());
    frame_settings = reset_settings();
    frame_settings.period_ps = period_ps;
    frame_settings.walk_base = 1000;
    frame_settings.walk_shift = 10;
    frame_settings.bin_shift = 8;
    set_settings(frame_settings);
    set_channel_enable(8'h01);
    write_register(REGISTER_LASER, 32'h0000_0401);
    write_register(REGISTER_SHOTS_PER_FRAME, 1);
    set_range(120);
    start_frame();
    fire_shot(fire);
    for (int i = 0; i < 12; i++)
      pulse(0, edge_time_ps(fire + 3 + 9 * i) + random_phase_ps(), 2000 + $urandom_range(0, 40000));
    read_table(TABLE_LEAD, 16'h0007, data, status);
    check_value(status, 1, "status of a table read during a frame");
    check(same_words(last_readback_words, readback_frame(8'h01, 8'h01, 16'h0007, 32'h0)), "refused readback frame");
    for (int i = 0; i < 2000 && frame_done !== 1'b1; i++)
      wait_cycles(1);
    check(frame_done === 1'b1, "frame_done does not rise");
    edges_before = ul_clk_edges;
    time_before = now_ps();
    #2000;
    send_packet(register_read_packet(REGISTER_ID));
    send_packet(register_read_packet(REGISTER_CHANNEL_ENABLE));
    check_histogram_frame(1, 1'b0, "histogram frame", frame);
    check_value(((now_ps() - time_before) / (ul_clk_edges - edges_before) + 500) / 1000, link_period_ps / 1000,
                "ul_clk period in ns");
    #3000;
    check_value(readbacks.size(), 2, "readbacks of reads sent during the readout");
    if (readbacks.size() == 2) begin
      check_value(readbacks[0].address, REGISTER_ID, "first readback after the frame");
      check_value(readbacks[1].data, 32'h01, "second readback after the frame");
    end
    readbacks.delete();

    // DR-11: one and two flipped bits fail the CRC-32, the received frame passes
    check(frame_intact(frame), "the received histogram frame fails the receiver's check");
    corrupted = frame;
    corrupted[1000] = corrupted[1000] ^ 16'h0020;
    check(!frame_intact(corrupted), "a histogram frame with one flipped bit passes the receiver's check");
    corrupted = frame;
    corrupted[10] = corrupted[10] ^ 16'h0001;
    corrupted[3000] = corrupted[3000] ^ 16'h8000;
    check(!frame_intact(corrupted), "a histogram frame with two flipped bits passes the receiver's check");
    corrupted = frame;
    corrupted[HISTOGRAM_WORDS - 1] = corrupted[HISTOGRAM_WORDS - 1] ^ 16'h0100;
    check(!frame_intact(corrupted), "a histogram frame with a flipped CRC bit passes the receiver's check");
    corrupted = last_readback_words;
    corrupted[3] = corrupted[3] ^ 16'h0400;
    check(!frame_intact(corrupted), "a readback frame with one flipped bit passes the receiver's check");
    corrupted = frame;
    void'(corrupted.pop_back());
    check(!frame_intact(corrupted), "a histogram frame one word short passes the receiver's check");
    check_value(unstable_halves, 0, "uplink half-periods with a change away from the ul_clk edge");
  endtask

  // Stop and restart the clocks; a stopped clock stays low
  task automatic stop_core_clock();
    core_clock_enable = 1'b0;
    #(real'(2 * period_ps) / 1000.0);
  endtask

  task automatic start_core_clock();
    core_clock_enable = 1'b1;
  endtask

  task automatic stop_link_clock();
    link_clock_enable = 1'b0;
    #40;
  endtask

  // Reset values after a reset, read while the sweep may still run; a packet that starts within 100 ns of the
  // rise of rst_n may be dropped, so the first read waits
  task automatic expect_reset_state(string what);
    #150;
    for (int a = 0; a <= 'h11; a++)
      if (a == REGISTER_STATUS)
        expect_register_bits(a, 32'hFFFFFFEE, 32'h0, $sformatf("STATUS %s", what));
      else
        expect_register(a, reset_value(a), $sformatf("register 0x%02h %s", a, what));
  endtask

  // Random traffic: a frame taking shots, hits, register writes and reads in flight
  task automatic random_traffic(int packets);
    longint fire;
    set_channel_enable(8'h00);
    write_register(REGISTER_LASER, 32'h0000_0401);
    write_register(REGISTER_SHOTS_PER_FRAME, 5);
    send_packet(frame_start_packet());
    for (int i = 0; i < packets; i++) begin
      case ($urandom_range(0, 3))
        0: send_packet(register_write_packet($urandom_range(REGISTER_CHANNEL_ENABLE, REGISTER_CAL_CONTROL),
                                             $urandom()));
        1: send_packet(register_read_packet($urandom_range(0, 'h11)));
        2: send_packet(table_write_packet($urandom_range(0, 2), $urandom(), $urandom()));
        default: begin
          wait_mid_cycle();
          shot_sync = ~shot_sync;
        end
      endcase
      for (int c = 0; c < CHANNELS; c++)
        pulse(c, edge_time_ps(core_edge_count + 5 + $urandom_range(0, 20)) + random_phase_ps(), 4000);
    end
  endtask

  // Resets of each domain alone and together, in mid-traffic and at the minimum length
  task automatic run_resets();
    logic [31:0] data;
    word_queue_t frame;
    int words_before;
    int received_before;
    set_deadline_us(2500);
    power_up();

    // A whole frame first, so that a frame number that survives a reset shows
    $display("%s: a frame before the resets", stamp_text());
    set_channel_enable(8'h00);
    write_register(REGISTER_SHOTS_PER_FRAME, 0);
    send_packet(frame_start_packet());
    check_histogram_frame(0, 1'b0, "frame before the resets", frame);

    // Link domain alone in reset, in the middle of a readback
    $display("%s: link domain alone in reset", stamp_text());
    send_packet(register_read_packet(REGISTER_ID));
    wait (ul_frame === 1'b1);
    #30;
    stop_link_clock();
    reset_chip();
    words_before = ul_clk_edges;
    wait_cycles(600);
    check(frame_done === 1'b0 && laser_en === 1'b0 && laser_fire === 1'b0,
          "core outputs not low after a reset with the link domain held");
    check(ul_frame !== 1'b1 && ul_clk_edges == words_before, "uplink active while the link domain is held in reset");

    // First link cycle after the link reset ends: the packet is executed whole or dropped whole, uncounted
    link_clock_enable = 1'b1;
    repeat (2) @(posedge dl_clk);
    send_packet(register_write_packet(REGISTER_RANGE_CYCLES, 32'h0000_0123));
    read_register(REGISTER_RANGE_CYCLES, data);
    check(data == 32'h123 || data == reset_value(REGISTER_RANGE_CYCLES),
          $sformatf("RANGE_CYCLES after a write in the first link cycle: 0x%0h", data));
    expect_register(REGISTER_LINK_ERRORS, 32'h0, "LINK_ERRORS after the link reset");
    expect_register(REGISTER_ID, CHIP_ID, "ID after the link reset");

    // Core domain alone in reset, in mid-traffic
    $display("%s: core domain alone in reset", stamp_text());
    random_traffic(6);
    stop_core_clock();
    reset_chip();
    #200;
    check(frame_done === 1'b0 && laser_en === 1'b0 && laser_fire === 1'b0,
          "core outputs not low while the core domain is in reset");
    readbacks.delete();
    received_before = frames_received;
    send_packet(register_write_packet(REGISTER_CHANNEL_ENABLE, 32'h12));
    send_packet(register_read_packet(REGISTER_ID));
    packet_with_bad_crc();
    #2000;
    check_value(frames_received - received_before, 0, "uplink frames while the core domain is in reset");
    pulse(2, now_ps() + 30_000, 5000);
    start_core_clock();

    // First core cycle after the core reset ends: a shot edge and a write meet the core leaving reset
    repeat (2) @(posedge core_clk);
    wait_until_ps(core_edge_ps + period_ps / 2);
    shot_sync = ~shot_sync;
    send_packet(register_write_packet(REGISTER_SHOTS_PER_FRAME, 32'h0000_0009));
    shot_sync = 1'b0;
    read_register(REGISTER_SHOTS_PER_FRAME, data);
    check(data == 32'h9 || data == 32'h1, $sformatf("SHOTS_PER_FRAME after a write as the core leaves reset: 0x%0h",
                                                   data));
    write_register(REGISTER_SHOTS_PER_FRAME, 32'h1);
    expect_reset_state("after the core reset");

    // A packet that starts while the core domain is in reset is dropped uncounted, also when the core leaves
    // reset before the packet ends
    $display("%s: packets across the end of a core reset", stamp_text());
    for (int i = 0; i < 2; i++) begin
      byte_queue_t packet;
      packet = register_write_packet(REGISTER_CHANNEL_ENABLE, 32'h5C);
      if (i == 1)
        packet[6] = packet[6] ^ 8'h10;
      stop_core_clock();
      reset_chip(100_000);
      #500;
      fork
        send_packet(packet);
        begin
          @(posedge dl_frame);
          #30;
          start_core_clock();
        end
      join
      #500;
      expect_register(REGISTER_CHANNEL_ENABLE, 32'hFF,
                      $sformatf("CHANNEL_ENABLE after a %s write across the end of a core reset", i == 1 ? "bad" : "good"));
      expect_register(REGISTER_LINK_ERRORS, 32'h0,
                      $sformatf("LINK_ERRORS after a %s write across the end of a core reset", i == 1 ? "bad" : "good"));
    end

    // Minimum-length reset of both domains at random points of traffic
    for (int i = 0; i < 3; i++) begin
      $display("%s: minimum-length reset %0d at a random point of traffic", stamp_text(), i);
      random_traffic(4 + $urandom_range(0, 4));
      #($urandom_range(0, 3000));
      reset_chip(100_000);
      expect_reset_state("after a minimum-length reset");
    end

    // Minimum-length reset with one clock stopped
    $display("%s: minimum-length reset of the link domain alone", stamp_text());
    random_traffic(3);
    stop_link_clock();
    reset_chip(100_000);
    #3000;
    link_clock_enable = 1'b1;
    #200;
    expect_reset_state("after a minimum-length reset with dl_clk stopped");
    $display("%s: minimum-length reset of the core domain alone", stamp_text());
    random_traffic(3);
    stop_core_clock();
    reset_chip(100_000);
    #1000;
    send_packet(register_write_packet(REGISTER_CHANNEL_ENABLE, 32'h34));
    start_core_clock();
    #200;
    expect_reset_state("after a minimum-length reset with core_clk stopped");

    // The frame number starts again at 0
    wait_status(32'h1F, 32'h01, 20, "idle after the resets");
    set_channel_enable(8'h00);
    write_register(REGISTER_SHOTS_PER_FRAME, 0);
    send_packet(frame_start_packet());
    check_histogram_frame(0, 1'b0, "first frame after the resets", frame);
  endtask

  task automatic packet_with_bad_crc();
    byte_queue_t packet;
    packet = register_write_packet(REGISTER_LASER, 32'h1);
    packet[6] = packet[6] ^ 8'h80;
    send_packet(packet);
  endtask

  // Resets in each cycle of a transfer between the clocks, and the partner-in-reset rule
  task automatic run_crossing();
    logic [31:0] data;
    int received_before;
    int words_before;
    set_deadline_us(2000);
    power_up();

    // A downlink packet: reset in each core cycle from its last nibble until it has been executed
    $display("%s: reset during a downlink packet crossing", stamp_text());
    for (int i = 0; i < 16; i++) begin
      fork
        send_packet(i % 2 == 0 ? register_write_packet(REGISTER_CHANNEL_ENABLE, 32'h40 + i)
                               : register_read_packet(REGISTER_CHANNEL_ENABLE));
        begin
          @(negedge dl_frame);
          repeat (i) @(posedge core_clk);
          reset_chip(100_000);
        end
      join
      #200;
      readbacks.delete();
      expect_register(REGISTER_CHANNEL_ENABLE, 32'hFF, $sformatf("CHANNEL_ENABLE after a reset %0d cycles into a write", i));
      expect_register(REGISTER_LINK_ERRORS, 32'h0, "LINK_ERRORS after a reset during a packet");
    end

    // An uplink readback: reset in each core cycle from the read's last nibble to the end of the frame
    $display("%s: reset during an uplink readback", stamp_text());
    for (int i = 0; i < 40; i++) begin
      received_before = frames_received;
      fork
        send_packet(register_read_packet(REGISTER_ID));
        begin
          @(negedge dl_frame);
          repeat (i) @(posedge core_clk);
          reset_chip(100_000);
        end
      join
      #300;
      check(frames_received - received_before <= 1, "more than one frame for one read");
      readbacks.delete();
      expect_register(REGISTER_ID, CHIP_ID, $sformatf("ID read after a reset %0d cycles into a readback", i));
      check(same_words(last_readback_words, readback_frame(8'h00, 8'h00, 16'h0000, CHIP_ID)),
            $sformatf("readback frame after a reset %0d cycles into a readback", i));
      check_value(readbacks.size(), 0, "readbacks left after the reset");
    end
    $display("%s: %0d frames cut short by a reset", stamp_text(), cut_frames);
    check(cut_frames > 0, "no readback was cut by a reset");

    // Partner in reset: the link domain drops packets, uncounted, while the core domain is in reset
    $display("%s: packets while the core domain is in reset", stamp_text());
    stop_core_clock();
    reset_chip(200_000);
    received_before = frames_received;
    send_packet(register_write_packet(REGISTER_CHANNEL_ENABLE, 32'h21));
    packet_with_bad_crc();
    send_packet(register_read_packet(REGISTER_ID));
    send_packet(seal('{8'h09}));
    #3000;
    check(ul_frame !== 1'b1 && frames_received == received_before, "uplink frame while the core domain is in reset");
    start_core_clock();
    wait_cycles(20);
    expect_register(REGISTER_LINK_ERRORS, 32'h0, "LINK_ERRORS after packets during the core reset");
    expect_register(REGISTER_CHANNEL_ENABLE, 32'hFF, "CHANNEL_ENABLE after a write during the core reset");

    // Partner in reset: no uplink word leaves while the link domain is in reset
    $display("%s: core running while the link domain is in reset", stamp_text());
    stop_link_clock();
    reset_chip(200_000);
    words_before = words_received;
    wait_cycles(800);
    check(ul_frame !== 1'b1, "ul_frame high while the link domain is in reset");
    link_clock_enable = 1'b1;
    #2000;
    check_value(words_received - words_before, 0, "uplink words after the link domain left reset");
    expect_register(REGISTER_ID, CHIP_ID, "ID after the link reset");
    expect_register(REGISTER_LINK_ERRORS, 32'h0, "LINK_ERRORS after the link reset");
  endtask

  // Taps of the shortest line that meets the 8.95 ns target: 64 rises of 140 ps give 8.96 ns
  localparam int SHORTEST_RISE_PS = 140;
  localparam int SHORTEST_FALL_PS = 141;

  // Fronts at many phases of the sampling clock, at one corner of the tap delay
  task automatic run_line();
    longint fire;
    longint base;
    longint start;
    word_queue_t frame;
    correction_settings_t line_settings;
    int shots;
    int phases;
    int events_before;
    int drops_before;
    int run_rise;
    int run_fall;
    set_deadline_us(2500);
    power_up();
    run_rise = tdc_line_cells_pkg::rise_ps;
    run_fall = tdc_line_cells_pkg::fall_ps;
    $display("%s: tap %0d ps rising, %0d ps falling", stamp_text(), tdc_line_cells_pkg::rise_ps,
             tdc_line_cells_pkg::fall_ps);
    for (int c = 0; c < 2; c++) begin
      load_line_tables(c);
      load_walk_table(c, 400, 600);
    end
    line_settings = reset_settings();
    line_settings.period_ps = period_ps;
    line_settings.walk_base = 500;
    line_settings.walk_shift = 9;
    line_settings.window_start = 4 * period_ps;
    line_settings.bin_shift = 9;
    set_settings(line_settings);
    set_channel_enable(8'h03);
    write_register(REGISTER_LASER, 32'h0000_0201);
    shots = 40;
    write_register(REGISTER_SHOTS_PER_FRAME, shots);
    set_range(40);
    start_frame();

    // Sweep the phase of 1 ns and 3 ns pulses, then pulses that lie inside a line, then DR-1 and DR-3
    phases = 16;
    for (int s = 0; s < shots; s++) begin
      fire_shot(fire);
      base = fire + 6;
      if (s < 2 * phases) begin
        longint phase;
        phase = ((s % phases) * period_ps) / phases + 3;
        pulse(0, edge_time_ps(base) + phase, s < phases ? 1000 : 3000);
        pulse(1, edge_time_ps(base) + period_ps - phase, s < phases ? 3000 : 1000);
        pulse(0, edge_time_ps(base + 14) + phase / 2, 2000 + 500 * (s % 12));
        pulse(1, edge_time_ps(base + 14) + random_phase_ps(), 8000 + 1000 * (s % 12));
      end else if (s < 2 * phases + 4) begin
        longint offset;
        offset = 1 + 9 * (s - 2 * phases);
        pulse(0, edge_time_ps(base) + offset, 4000);
        pulse(1, edge_time_ps(base) - offset, 4000);
        pulse(0, edge_time_ps(base + 14) + 2 * offset, 12000);
        pulse(1, edge_time_ps(base + 14) - 2 * offset, 12000);
      end else begin
        start = edge_time_ps(base) + ((s - 2 * phases - 4) * period_ps) / 4 + 11;
        events_before = events_pushed[1];
        drops_before = frontend[1].lead_drop_count;
        schedule_edge(1, start + 500, 1'b1);
        schedule_edge(1, start + 65600, 1'b0);
        schedule_edge(1, start + 68600, 1'b1);
        schedule_edge(1, start + 70600, 1'b0);
        pulse(1, start + 150000, 5000);
        pulse(0, start + 20000, 6000);
      end
      wait_until_ps(edge_time_ps(fire + range_cycles + 4));
      if (s >= 2 * phases + 4) begin
        check_value(events_pushed[1] - events_before, 3, "model events of a DR-3 sequence and the pulse after it");
        check_value(frontend[1].lead_drop_count - drops_before, 0, "model lead drops of a DR-3 sequence");
      end
    end
    check_histogram_frame(shots, 1'b0, "line frame", frame);
    $display("%s: %0d leads and %0d trails reported on channel 0, %0d and %0d on channel 1", stamp_text(),
             leads_reported[0], trails_reported[0], leads_reported[1], trails_reported[1]);
    run_close_returns();
    run_line_pairs(test_name == "line_slow" ? 8'hF0 : 8'h0F);
    if (test_name == "line_slow")
      run_deep_fronts(run_rise, run_fall);
    else begin
      run_deep_fronts(SHORTEST_RISE_PS, SHORTEST_FALL_PS);
      run_highest_codes();
    end
  endtask

  // Returns 8 cycles apart whose first pulse ends 3 ns before the second begins
  localparam int CLOSE_PAIRS = 4;
  localparam int CLOSE_PHASES = CLOSE_PAIRS * CHANNELS;
  localparam longint CLOSE_LOW_PS = 3000;
  localparam longint CLOSE_WIDTH_PS = 2000;

  // Phase of the first lead of pair k in the core cycle, starting from the middle of the cycle
  function automatic longint close_phase_ps(int k);
    return (period_ps / 2 + (longint'(k) * period_ps) / CLOSE_PHASES + 7) % period_ps;
  endfunction

  // Both returns of each pair must count. The phases of the 32 pairs step through the cycle, so that the second
  // trail is either seen first by the sample that first sees the first trail, or lies deeper than the first trail
  // lay one sample earlier. A decoder that reports only the nearest new trail loses one return in either case.
  task automatic run_close_returns();
    longint fire;
    longint rise;
    word_queue_t frame;
    correction_settings_t close_settings;
    int events_before[CHANNELS];
    int older_before;
    int fall_before;
    int after_lead_before;
    $display("%s: pairs of returns 8 cycles apart with %0d ps low between them, %0d phases on every channel",
             stamp_text(), CLOSE_LOW_PS, CLOSE_PHASES);
    for (int c = 2; c < CHANNELS; c++) begin
      load_line_tables(c);
      load_walk_table(c, 400, 600);
    end
    close_settings = reset_settings();
    close_settings.period_ps = period_ps;
    close_settings.walk_base = 500;
    close_settings.walk_shift = 9;
    close_settings.bin_shift = 11;
    set_settings(close_settings);
    set_channel_enable(8'hFF);
    write_register(REGISTER_LASER, 32'h0000_0201);
    write_register(REGISTER_SHOTS_PER_FRAME, 1);
    set_range(3000);
    start_frame();
    for (int c = 0; c < CHANNELS; c++)
      events_before[c] = events_pushed[c];
    older_before = older_trails_reported;
    fall_before = fall_trails_reported;
    after_lead_before = trails_after_lead;

    // Drive the pairs of each channel 20 cycles apart
    fire_shot(fire);
    for (int c = 0; c < CHANNELS; c++)
      for (int j = 0; j < CLOSE_PAIRS; j++) begin
        rise = edge_time_ps(fire + 10 + 20 * j) + close_phase_ps(CLOSE_PAIRS * c + j);
        schedule_edge(c, rise, 1'b1);
        schedule_edge(c, rise + 8 * period_ps - CLOSE_LOW_PS, 1'b0);
        schedule_edge(c, rise + 8 * period_ps, 1'b1);
        schedule_edge(c, rise + 8 * period_ps + CLOSE_WIDTH_PS, 1'b0);
      end
    wait_until_ps(edge_time_ps(fire + range_cycles + 4));
    check_histogram_frame(1, 1'b0, "close return frame", frame);
    $display("%s: model second trails: %0d beside the first in one sample, %0d after a fall at the input, %0d %s",
             stamp_text(), older_trails_reported - older_before, fall_trails_reported - fall_before,
             trails_after_lead - after_lead_before, "nearer than a new lead");
    check(older_trails_reported > older_before &&
          fall_trails_reported + trails_after_lead > fall_before + after_lead_before,
          "close pairs: the phases reach only one of the two ways to lose a trail");

    // Count the returns of each channel at the pins
    for (int c = 0; c < CHANNELS; c++) begin
      check_value(events_pushed[c] - events_before[c], 2 * CLOSE_PAIRS,
                  $sformatf("model events of channel %0d from %0d close pairs", c, CLOSE_PAIRS));
      if (frame.size() == HISTOGRAM_WORDS) begin
        longint counted;
        counted = frame[HEADER_WORDS + CHANNELS * BINS + 5 * c + 3];
        for (int b = 0; b < BINS; b++)
          counted += frame[HEADER_WORDS + c * BINS + b];
        check_value(counted, 2 * CLOSE_PAIRS,
                    $sformatf("returns of channel %0d counted from %0d close pairs", c, CLOSE_PAIRS));
        check_value(frame[HEADER_WORDS + CHANNELS * BINS + 5 * c + 1], 0,
                    $sformatf("lead_drop_count of channel %0d after close pairs", c));
      end
    end
  endtask

  // Front pair on one line: the second front is seen first at code and the first front, one sample before,
  // at code + step
  typedef struct {
    int lead_code;
    int lead_step;
    int trail_code;
    int trail_step;
    bit trail_later;
  } front_pair_t;

  // Time in ps from a front's entry to the edge that finds it in the middle of code k, doubled
  function automatic longint doubled_depth_ps(int code, int tap_ps);
    return longint'(2 * code + 3) * tap_ps;
  endfunction

  // Pulse widths and the gap of a pair, in ps; the trail pair ends one sample after the lead pair when
  // trail_later is set, and in the same sample otherwise
  function automatic bit pair_fits(front_pair_t pair);
    longint rise;
    longint fall;
    longint first_lead;
    longint second_lead;
    longint first_trail;
    longint second_trail;
    longint limit;
    rise = tdc_line_cells_pkg::rise_ps;
    fall = tdc_line_cells_pkg::fall_ps;
    limit = 2 * period_ps;
    if (pair.lead_code + pair.lead_step < 0 || pair.trail_code + pair.trail_step < 0)
      return 1'b0;

    // Every front enters after the edge before the one that first sees it
    first_lead = doubled_depth_ps(pair.lead_code + pair.lead_step, rise);
    second_lead = doubled_depth_ps(pair.lead_code, rise);
    first_trail = doubled_depth_ps(pair.trail_code + pair.trail_step, fall);
    second_trail = doubled_depth_ps(pair.trail_code, fall);
    if (first_lead >= limit || second_lead >= limit || first_trail >= limit || second_trail >= limit)
      return 1'b0;

    // Both pulses and the gap between them last at least 1 ns
    if (pair.trail_later)
      return limit + first_lead - first_trail >= 2000 && first_trail - second_lead >= 2000 &&
             limit + second_lead - second_trail >= 2000;
    return first_lead - first_trail >= 2000 && limit + first_trail - second_lead >= 2000 &&
           second_lead - second_trail >= 2000;
  endfunction

  // Drive a pair whose second lead is first seen at edge number second_edge
  function automatic void drive_pair(int channel, longint second_edge, front_pair_t pair);
    longint rise;
    longint fall;
    longint trail_edge;
    rise = tdc_line_cells_pkg::rise_ps;
    fall = tdc_line_cells_pkg::fall_ps;
    trail_edge = pair.trail_later ? second_edge + 1 : second_edge;
    schedule_edge(channel, edge_time_ps(second_edge - 1) - doubled_depth_ps(pair.lead_code + pair.lead_step, rise) / 2,
                  1'b1);
    schedule_edge(channel, edge_time_ps(trail_edge - 1) - doubled_depth_ps(pair.trail_code + pair.trail_step, fall) / 2,
                  1'b0);
    schedule_edge(channel, edge_time_ps(second_edge) - doubled_depth_ps(pair.lead_code, rise) / 2, 1'b1);
    schedule_edge(channel, edge_time_ps(trail_edge) - doubled_depth_ps(pair.trail_code, fall) / 2, 1'b0);
  endfunction

  // Random partner on the other line for a pair that probes one code and step
  function automatic bit complete_pair(ref front_pair_t pair, input bit probe_trail);
    for (int tries = 0; tries < 400; tries++) begin
      if (probe_trail) begin
        pair.lead_code = $urandom_range(0, TAPS - 1);
        pair.lead_step = $urandom_range(0, 2) - 1;
      end else begin
        pair.trail_code = $urandom_range(0, TAPS - 1);
        pair.trail_step = $urandom_range(0, 2) - 1;
      end
      pair.trail_later = $urandom_range(0, 1);
      if (pair_fits(pair))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every code and step of both lines that the shortest line can show, in random order
  function automatic void pair_sweep(output front_pair_t pairs[$]);
    pairs.delete();
    for (int probe_trail = 0; probe_trail < 2; probe_trail++)
      for (int code = 0; code < TAPS; code++)
        for (int step = -1; step <= 1; step++) begin
          front_pair_t pair;
          pair.lead_code = code;
          pair.lead_step = step;
          pair.trail_code = code;
          pair.trail_step = step;
          if (complete_pair(pair, probe_trail))
            pairs.push_back(pair);
        end
    pairs.shuffle();
  endfunction

  // DR-1: on the shortest line that meets the 8.95 ns target, fronts that enter after the edge before their first
  // are first seen up to code 59, and two fronts of one kind about one period apart are reported by the rule of the
  // previous sample's nearest front
  task automatic run_line_pairs(logic [7:0] mask);
    longint fire;
    word_queue_t frame;
    correction_settings_t pair_settings;
    front_pair_t pairs[CHANNELS][$];
    int shots;
    int longest;

    // Taps of the shortest line
    wait_cycles(20);
    tdc_line_cells_pkg::rise_ps = SHORTEST_RISE_PS;
    tdc_line_cells_pkg::fall_ps = SHORTEST_FALL_PS;
    $display("%s: shortest line, tap %0d ps rising, %0d ps falling, channels %08b", stamp_text(),
             tdc_line_cells_pkg::rise_ps, tdc_line_cells_pkg::fall_ps, mask);

    // Steep walk slopes, so that one code more or less moves the bin
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        load_line_tables(c);
        load_walk_table(c, 2000, 30000);
      end
    pair_settings = reset_settings();
    pair_settings.period_ps = period_ps;
    pair_settings.walk_shift = 8;
    pair_settings.bin_shift = 10;
    set_settings(pair_settings);
    set_channel_enable(mask);

    // Two pairs a channel in each shot, channels two cycles apart
    longest = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        pair_sweep(pairs[c]);
        if (pairs[c].size() > longest)
          longest = pairs[c].size();
      end
    shots = (longest + 1) / 2;
    write_register(REGISTER_LASER, 32'h0000_0201);
    write_register(REGISTER_SHOTS_PER_FRAME, shots);
    set_range(48);
    start_frame();
    $display("%s: %0d shots of front pairs", stamp_text(), shots);
    for (int s = 0; s < shots; s++) begin
      fire_shot(fire);
      for (int c = 0; c < CHANNELS; c++)
        for (int j = 0; j < 2; j++)
          if (mask[c] && 2 * s + j < pairs[c].size())
            drive_pair(c, fire + 6 + 2 * c + 20 * j, pairs[c][2 * s + j]);
      wait_until_ps(edge_time_ps(fire + range_cycles + 6));
    end
    check_histogram_frame(shots, 1'b0, "shortest line frame", frame);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        $display("%s: channel %0d: %0d pairs, %0d events, %0d leads dropped, %0d orphan trails", stamp_text(), c,
                 pairs[c].size(), events_pushed[c], frontend[c].lead_drop_count, frontend[c].orphan_trail_count);
  endtask

  // Time in ps from a front's entry to the first edge that sees it, for a front that lies in the middle of code
  // at that edge or at an edge whole periods later
  function automatic longint first_depth_ps(int code, int tap_ps);
    longint depth;
    depth = doubled_depth_ps(code, tap_ps) / 2;
    return depth - ((depth - tap_ps) / period_ps) * period_ps;
  endfunction

  // Fronts that lie in the middle of codes 58 and 59 at a sampling edge, on every channel, counted by a
  // calibration. Markers at 58 and 59 read nodes 58 to 61. On the shortest line this is the edge that first sees
  // the front. On the longest line no front is first seen beyond code 21, so these fronts lie at 58 and 59 two
  // edges after their first, and each must still be counted once, at its first code.
  task automatic run_deep_fronts(int rise, int fall);
    longint lead_depth[2];
    longint trail_depth[2];
    int lead_first[2];
    int trail_first[2];
    int lead_want[CHANNELS][TAPS];
    int trail_want[CHANNELS][TAPS];
    int built[TAPS];
    int pulses;
    int spacing;
    longint start;

    // Set the taps once the chip is idle and the lines are quiet
    wait_status(32'h1F, 32'h01, 40, "idle before the deep fronts");
    wait_cycles(20);
    tdc_line_cells_pkg::rise_ps = rise;
    tdc_line_cells_pkg::fall_ps = fall;
    for (int d = 0; d < 2; d++) begin
      lead_depth[d] = first_depth_ps(58 + d, rise);
      trail_depth[d] = first_depth_ps(58 + d, fall);
      lead_first[d] = lead_depth[d] / rise - 1;
      trail_first[d] = trail_depth[d] / fall - 1;
    end
    $display("%s: fronts at codes 58 and 59, tap %0d ps rising, %0d ps falling, every channel", stamp_text(), rise,
             fall);
    $display("%s: leads enter %0d and %0d ps before their first edge (codes %0d and %0d), trails %0d and %0d ps (codes %0d and %0d)",
             stamp_text(), lead_depth[0], lead_depth[1], lead_first[0], lead_first[1], trail_depth[0], trail_depth[1],
             trail_first[0], trail_first[1]);

    // Calibrate every channel with the laser off. The builds take about 1,350 cycles a line after the hits, and the
    // time-out of 64K cycles only ends a calibration that loses hits.
    calibration_target = 1 << 10;
    pulses = calibration_target + 8;
    spacing = 18;
    write_register(REGISTER_LASER, 32'h0000_0200);
    set_channel_enable(8'hFF);
    foreach (lead_want[c, k]) begin
      lead_want[c][k] = 0;
      trail_want[c][k] = 0;
    end
    start_calibration(64, 10, start);

    // Drive one pulse a channel every 18 cycles; its trail is first seen one edge after its lead
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < pulses; i++) begin
        longint edge_index;
        int lead;
        int trail;
        edge_index = start + 20 + spacing * i + c;
        lead = $urandom_range(0, 1);
        trail = $urandom_range(0, 1);
        schedule_edge(c, edge_time_ps(edge_index) - lead_depth[lead], 1'b1);
        schedule_edge(c, edge_time_ps(edge_index + 1) - trail_depth[trail], 1'b0);
        if (i < calibration_target) begin
          lead_want[c][lead_first[lead]]++;
          trail_want[c][trail_first[trail]]++;
        end
      end
    wait_status(32'h04, 32'h04, 10, "calibration start of the deep fronts");
    wait_cycles(20 + spacing * pulses);
    wait_status(32'h1F, 32'h01, 400, "idle after the deep fronts");
    model_calibrating = 1'b0;
    model_acquiring = 1'b0;
    $display("%s: %0d pulses a channel counted", stamp_text(), pulses);

    // Check that the model saw the intended codes
    for (int c = 0; c < CHANNELS; c++) begin
      int differences;
      differences = 0;
      for (int k = 0; k < TAPS; k++)
        if (calibration_lead_counts[c][k] != lead_want[c][k] || calibration_trail_counts[c][k] != trail_want[c][k])
          differences++;
      check_value(differences, 0, $sformatf("model code counts of channel %0d that differ from the deep fronts", c));
    end

    // Compare the built tables at the pins. Each line counts two adjacent codes, and its table is cumulative, so the
    // entries from one below the first to one above the second fix every count of the line.
    expect_flags(32'h0, "FLAGS after the calibration of deep fronts");
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0, "CAL_INCOMPLETE after the calibration of deep fronts");
    for (int c = 0; c < CHANNELS; c++)
      for (int t = TABLE_LEAD; t <= TABLE_TRAIL; t++) begin
        logic [31:0] values[$];
        int first;
        int last;
        int mismatches;
        int counts[TAPS];
        string line_name;
        line_name = t == TABLE_LEAD ? "lead" : "trail";
        first = (t == TABLE_LEAD ? lead_first[0] : trail_first[0]) - 1;
        last = (t == TABLE_LEAD ? lead_first[1] : trail_first[1]) + 1;
        if (first < 0)
          first = 0;
        if (last > TAPS - 1)
          last = TAPS - 1;
        counts = t == TABLE_LEAD ? calibration_lead_counts[c] : calibration_trail_counts[c];
        build_table(counts, 10, period_ps, built);
        tables.load_line(t, c, built);
        read_table_entries(t, c * 64 + first, last - first + 1, values);
        mismatches = 0;
        foreach (values[k])
          if (values[k] !== built[first + k]) begin
            mismatches++;
            $display("%s: %s entry %0d of channel %0d: chip %0d, model %0d", stamp_text(), line_name, first + k, c,
                     values[k], built[first + k]);
          end
        if (values.size() != last - first + 1)
          mismatches = last - first + 1;
        check_value(mismatches, 0, $sformatf("%s entries %0d to %0d of channel %0d that differ from the model",
                                             line_name, first, last, c));
        $display("%s: channel %0d %s codes %0d and %0d counted %0d and %0d, entries %0d to %0d read", stamp_text(), c,
                 line_name, first + 1, last - 1, counts[first + 1], counts[last - 1], first, last);
      end
  endtask

  // Taps of the shortest line for both transitions: 64 taps of 140 ps give 8.96 ns, the first whole ps at or above
  // 8.95 ns, so the lead and the trail line are both at their shortest
  localparam int SHORTEST_TAP_PS = 140;

  // A front first seen at an edge has not passed node 0 at the edge before, so its age at that edge is below
  // period + tap, and its code (age / tap - 1) is at most (period - 1) / tap
  function automatic int highest_first_code(int tap_ps);
    return int'((period_ps - 1) / tap_ps);
  endfunction

  // Age of a front at the edge that would first see it at the highest code: the oldest and the youngest front of
  // that code, the oldest of the code below, and 1 ps older than the oldest, which node 0 shows at the edge before
  function automatic longint highest_code_age_ps(int kind, int tap_ps);
    case (kind)
      0: return period_ps + tap_ps - 1;
      1: return longint'(highest_first_code(tap_ps) + 1) * tap_ps;
      2: return longint'(highest_first_code(tap_ps) + 1) * tap_ps - 1;
      default: return period_ps + tap_ps;
    endcase
  endfunction

  // First code of each age; the last is seen by the edge before
  function automatic int highest_code_first(int kind, int tap_ps);
    case (kind)
      0, 1: return highest_first_code(tap_ps);
      2: return highest_first_code(tap_ps) - 1;
      default: return 0;
    endcase
  endfunction

  // Pulse whose lead has the age of lead_kind at edge_index and whose trail has the age of trail_kind one edge later
  function automatic void drive_highest_pulse(int channel, longint edge_index, int lead_kind, int trail_kind);
    schedule_edge(channel, edge_time_ps(edge_index) - highest_code_age_ps(lead_kind, SHORTEST_TAP_PS), 1'b1);
    schedule_edge(channel, edge_time_ps(edge_index + 1) - highest_code_age_ps(trail_kind, SHORTEST_TAP_PS), 1'b0);
  endfunction

  // Leads and trails first seen at the highest code that the period allows on the shortest line, at the code below
  // and at code 0 of the edge before, counted by a calibration of every channel and then measured in a frame
  task automatic run_highest_codes();
    int highest;
    int lead_want[CHANNELS][TAPS];
    int trail_want[CHANNELS][TAPS];
    int built[TAPS];
    int pulses;
    int spacing;
    int shots;
    int events_before[CHANNELS];
    longint start;
    longint fire;
    word_queue_t frame;
    correction_settings_t frame_settings;
    set_deadline_us(1500);

    // Set the taps once the chip is idle and the lines are quiet
    wait_status(32'h1F, 32'h01, 40, "idle before the highest codes");
    wait_cycles(20);
    tdc_line_cells_pkg::rise_ps = SHORTEST_TAP_PS;
    tdc_line_cells_pkg::fall_ps = SHORTEST_TAP_PS;
    highest = highest_first_code(SHORTEST_TAP_PS);
    $display("%s: highest first code %0d at a period of %0d ps, taps of %0d ps (line %0d ps) on both transitions",
             stamp_text(), highest, period_ps, SHORTEST_TAP_PS, TAPS * SHORTEST_TAP_PS);
    for (int kind = 0; kind < 4; kind++) begin
      string edge_name;
      edge_name = "that edge";
      if (kind == 3)
        edge_name = "the edge before";
      $display("%s: a front %0d ps old at an edge is first seen at code %0d by %s", stamp_text(),
               highest_code_age_ps(kind, SHORTEST_TAP_PS), highest_code_first(kind, SHORTEST_TAP_PS), edge_name);
    end

    // Calibrate every channel with the laser off, from pulses of random ages on both lines. The hits and the 16
    // builds take about 41K cycles, so the time-out of 48K cycles ends a calibration that loses codes with a flag.
    calibration_target = 1 << 10;
    pulses = calibration_target + 8;
    spacing = 18;
    write_register(REGISTER_LASER, 32'h0000_0200);
    set_channel_enable(8'hFF);
    foreach (lead_want[c, k]) begin
      lead_want[c][k] = 0;
      trail_want[c][k] = 0;
    end
    start_calibration(48, 10, start);
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < pulses; i++) begin
        int lead;
        int trail;
        lead = $urandom_range(0, 3);
        trail = $urandom_range(0, 3);
        drive_highest_pulse(c, start + 20 + spacing * i + c, lead, trail);
        if (i < calibration_target) begin
          lead_want[c][highest_code_first(lead, SHORTEST_TAP_PS)]++;
          trail_want[c][highest_code_first(trail, SHORTEST_TAP_PS)]++;
        end
      end
    wait_status(32'h04, 32'h04, 10, "calibration start of the highest codes");
    wait_cycles(20 + spacing * pulses);
    wait_status(32'h1F, 32'h01, 400, "idle after the highest codes");
    model_calibrating = 1'b0;
    model_acquiring = 1'b0;
    $display("%s: %0d pulses a channel counted", stamp_text(), pulses);

    // Check that the model saw the codes of the derivation
    for (int c = 0; c < CHANNELS; c++) begin
      int differences;
      differences = 0;
      for (int k = 0; k < TAPS; k++)
        if (calibration_lead_counts[c][k] != lead_want[c][k] || calibration_trail_counts[c][k] != trail_want[c][k])
          differences++;
      check_value(differences, 0, $sformatf("model code counts of channel %0d that differ from the highest codes", c));
    end

    // Compare every entry of every built table at the pins
    expect_flags(32'h0, "FLAGS after the calibration of the highest codes");
    expect_register(REGISTER_CAL_INCOMPLETE, 32'h0, "CAL_INCOMPLETE after the calibration of the highest codes");
    for (int c = 0; c < CHANNELS; c++)
      for (int t = TABLE_LEAD; t <= TABLE_TRAIL; t++) begin
        logic [31:0] values[$];
        int mismatches;
        int counts[TAPS];
        string line_name;
        line_name = t == TABLE_LEAD ? "lead" : "trail";
        counts = t == TABLE_LEAD ? calibration_lead_counts[c] : calibration_trail_counts[c];
        build_table(counts, 10, period_ps, built);
        tables.load_line(t, c, built);
        read_table_entries(t, c * 64, TAPS, values);
        mismatches = 0;
        foreach (values[k])
          if (values[k] !== built[k]) begin
            mismatches++;
            if (mismatches <= 4)
              $display("%s: %s entry %0d of channel %0d: chip %0d, model %0d", stamp_text(), line_name, k, c,
                       values[k], built[k]);
          end
        if (values.size() != TAPS)
          mismatches = TAPS;
        check_value(mismatches, 0, $sformatf("%s entries of channel %0d at the highest codes that differ from the model",
                                             line_name, c));
        if (values.size() == TAPS)
          $display("%s: channel %0d %s codes 0, %0d and %0d counted %0d, %0d and %0d, entries %0d to %0d: %0d %0d %0d",
                   stamp_text(), c, line_name, highest - 1, highest, counts[0], counts[highest - 1], counts[highest],
                   highest - 1, highest + 1, values[highest - 1], values[highest], values[highest + 1]);
      end

    // Frame on channels 0 to 3 with the calibrated tables and steep walk slopes: every pairing of the four ages on
    // the two lines, two pulses a channel in each shot
    $display("%s: frame of the highest codes", stamp_text());
    for (int c = 0; c < 4; c++)
      load_walk_table(c, 2000, 30000);
    frame_settings = reset_settings();
    frame_settings.period_ps = period_ps;
    frame_settings.walk_base = -period_ps;
    frame_settings.walk_shift = 10;
    frame_settings.window_start = -32768;
    frame_settings.bin_shift = 10;
    set_settings(frame_settings);
    set_channel_enable(8'h0F);
    shots = 8;
    write_register(REGISTER_LASER, 32'h0000_0201);
    write_register(REGISTER_SHOTS_PER_FRAME, shots);
    set_range(48);
    start_frame();
    for (int c = 0; c < CHANNELS; c++)
      events_before[c] = events_pushed[c];
    for (int s = 0; s < shots; s++) begin
      fire_shot(fire);
      for (int c = 0; c < 4; c++)
        for (int j = 0; j < 2; j++) begin
          int pairing;
          pairing = 2 * s + j;
          drive_highest_pulse(c, fire + 6 + 2 * c + 20 * j, (pairing + c) % 4, pairing / 4);
        end
      wait_until_ps(edge_time_ps(fire + range_cycles + 6));
    end
    check_histogram_frame(shots, 1'b0, "highest code frame", frame);
    for (int c = 0; c < 4; c++)
      check_value(events_pushed[c] - events_before[c], 2 * shots,
                  $sformatf("model events of channel %0d in the highest code frame", c));
  endtask




  // One process a run
  bit tests_ready = 1'b0;

  initial begin
    wait (tests_ready);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "burst") begin
      run_burst();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "calibration") begin
      run_calibration();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "link") begin
      run_link();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "crossing") begin
      run_crossing();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "line_fast") begin
      run_line();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "line_slow") begin
      run_line();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "correction") begin
      run_correction();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "histogram") begin
      run_histogram();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "uplink") begin
      run_uplink();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "control") begin
      run_control();
      run_scan_gates();
      finish_run();
    end
  end

  initial begin
    wait (tests_ready);
    if (!(test_name inside {"workload", "burst", "calibration", "link", "resets", "crossing", "line_fast", "line_slow", "correction", "histogram", "uplink", "control"}))
      begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
  end

  // Link offset of a run, drawn from the seed and the test name on a generator of its own, so that every other draw
  // of the run stays as it was. An offset that the abort series cannot use, near a ratio of small numbers, is drawn
  // again.
  function automatic longint unsigned mix_bits(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int draw_link_ppm();
    longint unsigned state;
    longint unsigned bits;
    int ppm;
    state = mix_bits(64'(unsigned'(seed)));
    for (int i = 0; i < test_name.len(); i++)
      state = mix_bits(state ^ 64'(test_name[i]));
    for (int tries = 0; tries < 100; tries++) begin
      state += 64'h9E37_79B9_7F4A_7C15;
      bits = mix_bits(state);
      ppm = 100 + int'((bits >> 32) % 401);
      if (bits[0])
        ppm = -ppm;
      if (link_offset_usable(ppm))
        return ppm;
    end
    fail("no link offset leaves launch phases close enough for the abort series");
    return ppm;
  endfunction

  // Run selection
  initial begin : main
    string corner;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_fronts = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    void'($urandom(seed));
    tdc_line_cells_pkg::configure();
    if (!$test$plusargs("tap_corner") && test_name == "line_slow")
      tdc_line_cells_pkg::select_corner("slow");
    for (int c = 0; c < CHANNELS; c++) begin
      lead_decoder[c] = new(1'b0);
      trail_decoder[c] = new(1'b1);
      frontend[c] = new();
      last_sample[c] = '0;
      events_pushed[c] = 0;
      leads_reported[c] = 0;
      trails_reported[c] = 0;
    end
    expected = new();
    tables = new();
    settings = reset_settings();
    clear_calibration_counts();
    link_phase_ps = 2000 + $urandom_range(0, 15000);
    if (!$value$plusargs("link_ppm=%d", link_offset_ppm))
      link_offset_ppm = draw_link_ppm();
    if (link_offset_ppm < -1000 || link_offset_ppm > 1000) begin
      fail($sformatf("link offset %0d ppm lies beyond 1000 ppm", link_offset_ppm));
      link_offset_ppm = 0;
    end
    link_ppm = link_offset_ppm;
    $display("test %s, seed %0d, core period %0d ps, tap %0d/%0d ps, link offset %0d ppm (period %0.3f ps)",
             test_name, seed, period_ps, tdc_line_cells_pkg::rise_ps, tdc_line_cells_pkg::fall_ps, link_offset_ppm,
             link_period_of(link_offset_ppm));
    settings_ready = 1'b1;
    check_model_examples();
    tests_ready = 1'b1;
  end

endmodule
