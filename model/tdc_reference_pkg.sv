// Reference model of the converter
package tdc_reference_pkg;

  localparam int CHANNELS = 8;
  localparam int TAPS = 64;
  localparam int BINS = 512;
  localparam int HISTOGRAM_WORDS = 4142;
  localparam int READBACK_WORDS = 7;
  localparam int HEADER_WORDS = 4;
  localparam int COUNTER_WORDS = 40;
  localparam int COUNT_LIMIT = 65535;

  // Frame headers
  localparam logic [15:0] HISTOGRAM_HEADER = 16'hA501;
  localparam logic [15:0] READBACK_HEADER = 16'hA502;

  // Commands
  localparam logic [7:0] COMMAND_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_REGISTER_READ = 8'h02;
  localparam logic [7:0] COMMAND_TABLE_WRITE = 8'h03;
  localparam logic [7:0] COMMAND_TABLE_READ = 8'h04;
  localparam logic [7:0] COMMAND_FRAME_START = 8'h05;

  // Tables
  localparam int TABLE_LEAD = 0;
  localparam int TABLE_TRAIL = 1;
  localparam int TABLE_WALK = 2;

  // Register addresses
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_FLAGS = 8'h03;
  localparam logic [7:0] REGISTER_CAL_INCOMPLETE = 8'h04;
  localparam logic [7:0] REGISTER_CHANNEL_ENABLE = 8'h05;
  localparam logic [7:0] REGISTER_LASER = 8'h06;
  localparam logic [7:0] REGISTER_SHOTS_PER_FRAME = 8'h07;
  localparam logic [7:0] REGISTER_RANGE_CYCLES = 8'h08;
  localparam logic [7:0] REGISTER_PERIOD_PS = 8'h09;
  localparam logic [7:0] REGISTER_LASER_OFFSET_PS = 8'h0A;
  localparam logic [7:0] REGISTER_WINDOW_START_PS = 8'h0B;
  localparam logic [7:0] REGISTER_BIN_SHIFT = 8'h0C;
  localparam logic [7:0] REGISTER_WALK_BASE_PS = 8'h0D;
  localparam logic [7:0] REGISTER_WALK_SHIFT = 8'h0E;
  localparam logic [7:0] REGISTER_CAL_CONTROL = 8'h0F;
  localparam logic [7:0] REGISTER_SHOT_COUNT = 8'h10;
  localparam logic [7:0] REGISTER_LINK_ERRORS = 8'h11;

  localparam logic [31:0] CHIP_ID = 32'h54444303;

  // STATUS and FLAGS bits
  localparam int STATUS_BANKS_CLEAR = 0;
  localparam int STATUS_FRAME_ACTIVE = 1;
  localparam int STATUS_CALIBRATING = 2;
  localparam int STATUS_READOUT = 3;
  localparam int STATUS_CLEARING = 4;
  localparam int FLAG_START_REFUSED = 0;
  localparam int FLAG_REGISTER_REFUSED = 1;
  localparam int FLAG_TABLE_REFUSED = 2;
  localparam int FLAG_CALIBRATION_TIMED_OUT = 3;
  localparam int FLAG_CALIBRATION_ABORTED = 4;

  typedef logic [7:0] byte_queue_t[$];
  typedef logic [15:0] word_queue_t[$];

  // Reset values of the read-write registers
  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      REGISTER_ID: return CHIP_ID;
      REGISTER_CHANNEL_ENABLE: return 32'h000000FF;
      REGISTER_LASER: return 32'h00000400;
      REGISTER_SHOTS_PER_FRAME: return 32'h00000001;
      REGISTER_RANGE_CYCLES: return 32'h000003E8;
      REGISTER_PERIOD_PS: return 32'h0000213F;
      REGISTER_WALK_SHIFT: return 32'h00000008;
      REGISTER_CAL_CONTROL: return 32'h0000000C;
      default: return 32'h00000000;
    endcase
  endfunction

  // Implemented bits of the read-write registers
  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      REGISTER_CHANNEL_ENABLE: return 32'h000000FF;
      REGISTER_LASER: return 32'h0000FF01;
      REGISTER_SHOTS_PER_FRAME: return 32'h0000FFFF;
      REGISTER_RANGE_CYCLES: return 32'h0000FFFF;
      REGISTER_PERIOD_PS: return 32'h0000FFFF;
      REGISTER_LASER_OFFSET_PS: return 32'hFFFFFFFF;
      REGISTER_WINDOW_START_PS: return 32'hFFFFFFFF;
      REGISTER_BIN_SHIFT: return 32'h0000001F;
      REGISTER_WALK_BASE_PS: return 32'hFFFFFFFF;
      REGISTER_WALK_SHIFT: return 32'h0000001F;
      REGISTER_CAL_CONTROL: return 32'hFFFF000F;
      default: return 32'h00000000;
    endcase
  endfunction

  function automatic bit is_acquisition_register(logic [7:0] address);
    return address >= REGISTER_CHANNEL_ENABLE && address <= REGISTER_CAL_CONTROL;
  endfunction

  // CRC-8, polynomial 0x07, initial 0
  function automatic logic [7:0] crc8(byte_queue_t data);
    logic [7:0] crc;
    crc = 8'h00;
    foreach (data[i]) begin
      crc = crc ^ data[i];
      for (int b = 0; b < 8; b++)
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  // CRC-32, polynomial 0x04C11DB7, MSB first over 16-bit words
  function automatic logic [31:0] crc32(word_queue_t words, int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      for (int b = 15; b >= 0; b--) begin
        logic feedback;
        feedback = words[i][b] ^ crc[31];
        crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
      end
    return crc ^ 32'hFFFFFFFF;
  endfunction

  // Frame check as a receiver makes it: length by type and CRC
  function automatic bit frame_intact(word_queue_t words);
    logic [31:0] crc;
    int length;
    if (words.size() == 0)
      return 1'b0;
    if (words[0] == HISTOGRAM_HEADER)
      length = HISTOGRAM_WORDS;
    else if (words[0] == READBACK_HEADER)
      length = READBACK_WORDS;
    else
      return 1'b0;
    if (words.size() != length)
      return 1'b0;
    crc = crc32(words, length - 2);
    return words[length - 2] == crc[31:16] && words[length - 1] == crc[15:0];
  endfunction

  // Packets
  function automatic byte_queue_t seal(byte_queue_t body);
    byte_queue_t packet;
    packet = body;
    packet.push_back(crc8(body));
    return packet;
  endfunction

  function automatic byte_queue_t register_write_packet(logic [7:0] address, logic [31:0] data);
    return seal('{COMMAND_REGISTER_WRITE, address, data[31:24], data[23:16], data[15:8], data[7:0]});
  endfunction

  function automatic byte_queue_t register_read_packet(logic [7:0] address);
    return seal('{COMMAND_REGISTER_READ, address});
  endfunction

  function automatic byte_queue_t table_write_packet(logic [7:0] table_number, logic [15:0] index, logic [31:0] data);
    return seal('{COMMAND_TABLE_WRITE, table_number, index[15:8], index[7:0], data[31:24], data[23:16], data[15:8],
                  data[7:0]});
  endfunction

  function automatic byte_queue_t table_read_packet(logic [7:0] table_number, logic [15:0] index);
    return seal('{COMMAND_TABLE_READ, table_number, index[15:8], index[7:0]});
  endfunction

  function automatic byte_queue_t frame_start_packet();
    return seal('{COMMAND_FRAME_START});
  endfunction

  // Readback frame
  function automatic word_queue_t readback_frame(logic [7:0] source, logic [7:0] status, logic [15:0] address,
                                                 logic [31:0] data);
    word_queue_t words;
    logic [31:0] crc;
    words = '{READBACK_HEADER, {source, status}, address, data[31:16], data[15:0]};
    crc = crc32(words, 5);
    words.push_back(crc[31:16]);
    words.push_back(crc[15:0]);
    return words;
  endfunction

  // Line decode
  typedef struct packed {
    logic valid;
    logic [5:0] code;
  } front_t;

  function automatic front_t nearest_front(logic [TAPS-1:0] sample, bit trail);
    front_t front;
    logic [TAPS:0] s;
    front = '0;
    s = {trail, sample};
    for (int p = 0; p <= TAPS - 2; p++) begin
      bit marker;
      if (trail)
        marker = !s[p] && s[p + 1] && s[p + 2];
      else
        marker = s[p] && !s[p + 1] && !s[p + 2];
      if (marker) begin
        front.valid = 1'b1;
        front.code = p[5:0];
        return front;
      end
    end
    return front;
  endfunction

  // Deepest marked position and the number of markers
  function automatic front_t deepest_front(logic [TAPS-1:0] sample, bit trail, output int markers);
    front_t front;
    logic [TAPS:0] s;
    front = '0;
    markers = 0;
    s = {trail, sample};
    for (int p = 0; p <= TAPS - 2; p++) begin
      bit marker;
      if (trail)
        marker = !s[p] && s[p + 1] && s[p + 2];
      else
        marker = s[p] && !s[p + 1] && !s[p + 2];
      if (marker) begin
        front.valid = 1'b1;
        front.code = p[5:0];
        markers++;
      end
    end
    return front;
  endfunction

  class line_decoder;
    bit trail;
    bit prev_valid;
    int prev_pos;
    bit prev_input;
    front_t nearest;
    front_t second;
    bit fall_only;

    function new(bit trail_line);
      trail = trail_line;
      clear();
    endfunction

    function void clear();
      prev_valid = 1'b0;
      prev_pos = 0;
      prev_input = 1'b0;
      nearest = '0;
      second = '0;
      fall_only = 1'b0;
    endfunction

    // One sampling edge: the reported front, if any. The trail line also reports a fall that has entered since
    // the last edge, and an older trail when a sample after none holds two.
    function front_t step(logic [TAPS-1:0] sample);
      front_t current;
      front_t deepest;
      front_t report;
      int markers;
      current = nearest_front(sample, trail);
      deepest = deepest_front(sample, trail, markers);
      report = '0;
      second = '0;
      fall_only = 1'b0;
      if (current.valid && (!prev_valid || prev_pos > int'(current.code)))
        report = current;
      if (trail && current.valid && prev_input && !sample[0] && !report.valid) begin
        report = current;
        fall_only = 1'b1;
      end
      if (trail && !prev_valid && markers >= 2)
        second = deepest;
      prev_valid = current.valid;
      prev_pos = current.code;
      prev_input = sample[0];
      nearest = current;
      return report;
    endfunction
  endclass

  // Event fields
  typedef struct packed {
    logic [15:0] lead_coarse;
    logic [5:0] lead_fine;
    logic [5:0] trail_fine;
    logic [9:0] width_cycles;
  } event_t;

  function automatic int saturate_increment(int value);
    return value >= COUNT_LIMIT ? COUNT_LIMIT : value + 1;
  endfunction

  // Event assembly of one channel
  class channel_model;
    bit open;
    int lead_stamp;
    int lead_fine;
    int fire_stamp_at_lead;
    int lead_drop_count;
    int orphan_trail_count;
    int window_reject_count;
    longint double_close_edge;
    event_t closed[$];
    event_t pushed[$];

    function new();
      open = 1'b0;
      double_close_edge = -2;
      clear_counters();
    endfunction

    function void clear_counters();
      lead_drop_count = 0;
      orphan_trail_count = 0;
      window_reject_count = 0;
    endfunction

    function void take_lead(int code, int stamp, int fire_stamp, bit window_open, bit calibrating);
      if (!calibrating && !window_open) begin
        window_reject_count = saturate_increment(window_reject_count);
        return;
      end
      if (open)
        lead_drop_count = saturate_increment(lead_drop_count);
      open = 1'b1;
      lead_stamp = stamp;
      lead_fine = code;
      fire_stamp_at_lead = fire_stamp;
    endfunction

    function void take_trail(int code, int stamp, bit count_orphan);
      event_t value;
      int width;
      if (!open) begin
        if (count_orphan)
          orphan_trail_count = saturate_increment(orphan_trail_count);
        return;
      end
      width = (stamp - lead_stamp) & 16'hFFFF;
      if (width > 1023)
        width = 1023;
      value.lead_coarse = (lead_stamp - fire_stamp_at_lead) & 16'hFFFF;
      value.lead_fine = lead_fine;
      value.trail_fine = code;
      value.width_cycles = width;
      closed.push_back(value);
      open = 1'b0;
    endfunction

    // Fronts of one sampling edge, numbered edge_index: the reported lead and trail, the older trail that a first
    // sample of two trails adds, and the trail line's nearest front, reported or not. After the last window an
    // open event still takes its trail while finishing is set, and no lead or orphan trail is counted.
    function void step(front_t lead, front_t trail, front_t older_trail, front_t nearest_trail, longint edge_index,
                       bit accepting, bit finishing, bit window_open, int fire_stamp, bit calibrating);
      front_t taken_trail;
      bit lead_taken;
      int stamp;
      stamp = int'(edge_index & 16'hFFFF);
      if (!accepting && !finishing) begin
        open = 1'b0;
        return;
      end

      // A trail nearer the input than a new lead came after it
      taken_trail = trail;
      if (!taken_trail.valid && lead.valid && nearest_trail.valid && nearest_trail.code < lead.code)
        taken_trail = nearest_trail;

      // Take the fronts oldest first
      closed.delete();
      lead_taken = !(lead.valid && accepting);
      if (older_trail.valid) begin
        if (!lead_taken && lead.code > older_trail.code) begin
          take_lead(lead.code, stamp, fire_stamp, window_open, calibrating);
          lead_taken = 1'b1;
        end
        take_trail(older_trail.code, stamp, accepting);
      end
      if (!lead_taken && taken_trail.valid && taken_trail.code > lead.code) begin
        take_trail(taken_trail.code, stamp, accepting);
        take_lead(lead.code, stamp, fire_stamp, window_open, calibrating);
      end else begin
        if (!lead_taken)
          take_lead(lead.code, stamp, fire_stamp, window_open, calibrating);
        if (taken_trail.valid)
          take_trail(taken_trail.code, stamp, accepting);
      end

      // The second of two events closed in one cycle is pushed a cycle late, and an event closed in the next
      // cycle would meet it, so that one is lost and counted as a dropped lead
      foreach (closed[i]) begin
        if (i == 0 && edge_index == double_close_edge + 1)
          lead_drop_count = saturate_increment(lead_drop_count);
        else
          pushed.push_back(closed[i]);
      end
      if (closed.size() >= 2)
        double_close_edge = edge_index;
    endfunction
  endclass

  // Correction settings
  typedef struct {
    longint period_ps;
    longint walk_base;
    int walk_shift;
    longint laser_offset_ps;
    longint window_start;
    int bin_shift;
  } correction_settings_t;

  function automatic correction_settings_t reset_settings();
    correction_settings_t settings;
    settings.period_ps = 8511;
    settings.walk_base = 0;
    settings.walk_shift = 8;
    settings.laser_offset_ps = 0;
    settings.window_start = 0;
    settings.bin_shift = 0;
    return settings;
  endfunction

  // Tables with their valid flags
  class table_model;
    int lead[512];
    int trail[512];
    logic [31:0] walk[256];
    bit lead_valid[CHANNELS];
    bit trail_valid[CHANNELS];
    bit walk_valid[CHANNELS];
    int lead_next[CHANNELS];
    int trail_next[CHANNELS];
    int walk_next[CHANNELS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < CHANNELS; c++) begin
        lead_valid[c] = 1'b0;
        trail_valid[c] = 1'b0;
        walk_valid[c] = 1'b0;
        lead_next[c] = 0;
        trail_next[c] = 0;
        walk_next[c] = 0;
      end
    endfunction

    // Next-index rule of one line's valid flag
    static function void advance(ref bit valid, ref int next, input int position, input int last);
      if (valid)
        return;
      if (position == next) begin
        if (position == last)
          valid = 1'b1;
        else
          next = position + 1;
      end else
        next = (position == 0) ? 1 : 0;
    endfunction

    function void write(int table_number, int index, logic [31:0] data);
      int channel;
      int position;
      if (table_number == TABLE_WALK) begin
        index = index & 8'hFF;
        channel = index >> 5;
        position = index & 31;
        walk[index] = data;
        advance(walk_valid[channel], walk_next[channel], position, 31);
      end else begin
        index = index & 9'h1FF;
        channel = index >> 6;
        position = index & 63;
        if (table_number == TABLE_LEAD) begin
          lead[index] = data[15:0];
          advance(lead_valid[channel], lead_next[channel], position, 63);
        end else begin
          trail[index] = data[15:0];
          advance(trail_valid[channel], trail_next[channel], position, 63);
        end
      end
    endfunction

    function logic [31:0] read(int table_number, int index);
      if (table_number == TABLE_WALK)
        return walk[index & 8'hFF];
      if (table_number == TABLE_LEAD)
        return {16'h0, lead[index & 9'h1FF][15:0]};
      return {16'h0, trail[index & 9'h1FF][15:0]};
    endfunction

    function logic [23:0] valid_bits();
      logic [23:0] bits;
      for (int c = 0; c < CHANNELS; c++) begin
        bits[c] = lead_valid[c];
        bits[8 + c] = trail_valid[c];
        bits[16 + c] = walk_valid[c];
      end
      return bits;
    endfunction

    function bit channel_ready(int channel);
      return lead_valid[channel] && trail_valid[channel] && walk_valid[channel];
    endfunction

    // Calibrated line: every entry from the code counts
    function void load_line(int table_number, int channel, int entries[TAPS]);
      for (int k = 0; k < TAPS; k++) begin
        if (table_number == TABLE_LEAD)
          lead[channel * 64 + k] = entries[k];
        else
          trail[channel * 64 + k] = entries[k];
      end
      if (table_number == TABLE_LEAD)
        lead_valid[channel] = 1'b1;
      else
        trail_valid[channel] = 1'b1;
    endfunction
  endclass

  // Walk interpolation and binning; returns the bin, or -1 when out of range
  function automatic int correct_event(event_t value, int channel, table_model tables,
                                       correction_settings_t settings);
    longint lead_t;
    longint trail_t;
    longint lead_ps;
    longint tot_ps;
    longint d;
    longint q;
    longint frac;
    int wbin;
    logic [31:0] walk_entry;
    longint offset;
    longint slope;
    longint correction;
    longint arrival;
    longint rel;
    longint bin;
    lead_t = tables.lead[channel * 64 + value.lead_fine] & 16'hFFFF;
    trail_t = tables.trail[channel * 64 + value.trail_fine] & 16'hFFFF;
    lead_ps = longint'(value.lead_coarse) * settings.period_ps - lead_t;
    tot_ps = longint'(value.width_cycles) * settings.period_ps + lead_t - trail_t;
    d = tot_ps - settings.walk_base;
    if (d < 0) begin
      wbin = 0;
      frac = 0;
    end else begin
      q = d >>> settings.walk_shift;
      frac = ((d <<< 8) >>> settings.walk_shift) & 255;
      if (q > 31) begin
        wbin = 31;
        frac = 255;
      end else
        wbin = int'(q);
    end
    walk_entry = tables.walk[channel * 32 + wbin];
    offset = longint'($signed(walk_entry[31:16]));
    slope = longint'($signed(walk_entry[15:0]));
    correction = offset + ((slope * frac) >>> 8);
    arrival = lead_ps - correction - settings.laser_offset_ps;
    rel = arrival - settings.window_start;
    if (rel < 0)
      return -1;
    bin = rel >>> settings.bin_shift;
    if (bin > 511)
      return -1;
    return int'(bin);
  endfunction

  // Walk bin before the clamp: -1 below walk_base, 32 beyond bin 31
  function automatic int walk_position(event_t value, int channel, table_model tables,
                                       correction_settings_t settings);
    longint lead_t;
    longint trail_t;
    longint d;
    lead_t = tables.lead[channel * 64 + value.lead_fine] & 16'hFFFF;
    trail_t = tables.trail[channel * 64 + value.trail_fine] & 16'hFFFF;
    d = longint'(value.width_cycles) * settings.period_ps + lead_t - trail_t - settings.walk_base;
    if (d < 0)
      return -1;
    if ((d >>> settings.walk_shift) > 31)
      return 32;
    return int'(d >>> settings.walk_shift);
  endfunction

  // Calibration table of one line from its 64 code counts
  function automatic void build_table(int counts[TAPS], int log2_hits, longint period_ps, output int entries[TAPS]);
    longint cumulative;
    int n;
    n = log2_hits < 10 ? 10 : (log2_hits > 15 ? 15 : log2_hits);
    cumulative = 0;
    for (int k = 0; k < TAPS; k++) begin
      entries[k] = int'((period_ps * (2 * cumulative + counts[k])) >> (n + 1));
      cumulative += counts[k];
    end
  endfunction

  // Histogram banks and event counters of one frame
  class histogram_model;
    int counts[CHANNELS][BINS];
    int overflow_count[CHANNELS];
    int lead_drop_count[CHANNELS];
    int orphan_trail_count[CHANNELS];
    int out_of_range_count[CHANNELS];
    int window_reject_count[CHANNELS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < CHANNELS; c++) begin
        for (int b = 0; b < BINS; b++)
          counts[c][b] = 0;
        overflow_count[c] = 0;
        lead_drop_count[c] = 0;
        orphan_trail_count[c] = 0;
        out_of_range_count[c] = 0;
        window_reject_count[c] = 0;
      end
    endfunction

    function void count_event(event_t value, int channel, table_model tables, correction_settings_t settings);
      int bin;
      bin = correct_event(value, channel, tables, settings);
      if (bin < 0)
        out_of_range_count[channel] = saturate_increment(out_of_range_count[channel]);
      else
        counts[channel][bin] = saturate_increment(counts[channel][bin]);
    endfunction

    function void take_counters(int channel, channel_model frontend);
      lead_drop_count[channel] = frontend.lead_drop_count;
      orphan_trail_count[channel] = frontend.orphan_trail_count;
      window_reject_count[channel] = frontend.window_reject_count;
    endfunction

    function word_queue_t frame(int frame_number, int shots, bit aborted);
      word_queue_t words;
      logic [31:0] crc;
      words.push_back(HISTOGRAM_HEADER);
      words.push_back(frame_number[15:0]);
      words.push_back(shots[15:0]);
      words.push_back({15'h0, aborted});
      for (int c = 0; c < CHANNELS; c++)
        for (int b = 0; b < BINS; b++)
          words.push_back(counts[c][b][15:0]);
      for (int c = 0; c < CHANNELS; c++) begin
        words.push_back(overflow_count[c][15:0]);
        words.push_back(lead_drop_count[c][15:0]);
        words.push_back(orphan_trail_count[c][15:0]);
        words.push_back(out_of_range_count[c][15:0]);
        words.push_back(window_reject_count[c][15:0]);
      end
      crc = crc32(words, words.size());
      words.push_back(crc[31:16]);
      words.push_back(crc[15:0]);
      return words;
    endfunction
  endclass

  // Position of a histogram frame word, for reports
  function automatic string histogram_word_name(int index);
    string names[5];
    names = '{"overflow_count", "lead_drop_count", "orphan_trail_count", "out_of_range_count",
              "window_reject_count"};
    if (index == 0)
      return "header";
    if (index == 1)
      return "frame_number";
    if (index == 2)
      return "shots_taken";
    if (index == 3)
      return "status";
    if (index < HEADER_WORDS + CHANNELS * BINS)
      return $sformatf("bank %0d bin %0d", (index - HEADER_WORDS) / BINS, (index - HEADER_WORDS) % BINS);
    if (index < HISTOGRAM_WORDS - 2)
      return $sformatf("channel %0d %s", (index - HEADER_WORDS - CHANNELS * BINS) / 5,
                       names[(index - HEADER_WORDS - CHANNELS * BINS) % 5]);
    return index == HISTOGRAM_WORDS - 2 ? "crc high" : "crc low";
  endfunction

endpackage
