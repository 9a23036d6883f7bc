// Delay line cell models
`timescale 1ns/1ps

package tdc_line_cells_pkg;

  localparam int CHANNELS = 8;
  localparam int TAPS = 64;
  localparam int HISTORY = 32;

  // Tap delays in ps, both cells of one tap together
  int rise_ps = 167;
  int fall_ps = 180;
  bit configured = 1'b0;

  // Sampling event, fired by the bench just before each rising edge of core_clk
  event sample_request;
  longint sample_time_ps = 0;

  // Line nodes as seen at the last sampling edge
  logic [TAPS-1:0] node [CHANNELS] = '{default: '0};

  // Edge history of hit[c], oldest first. The bench records the edges that it drives onto the hit pins,
  // because a recorder in each of the 1,024 delay cells made the simulation about four times slower.
  longint edge_time [CHANNELS][HISTORY];
  bit edge_level [CHANNELS][HISTORY];
  int edge_count [CHANNELS] = '{default: 0};
  bit base_level [CHANNELS] = '{default: 1'b0};

  function automatic void configure();
    string corner;
    if (configured)
      return;
    configured = 1'b1;
    if (!$value$plusargs("tap_corner=%s", corner))
      corner = "fast";
    select_corner(corner);
  endfunction

  function automatic void select_corner(string corner);
    configured = 1'b1;
    if (corner == "slow") begin
      rise_ps = 390;
      fall_ps = 425;
    end else begin
      rise_ps = 167;
      fall_ps = 180;
    end
  endfunction

  function automatic int tap_delay_ps(bit level);
    return level ? rise_ps : fall_ps;
  endfunction

  // Latest level of hit[c] known to the history
  function automatic bit last_level(int channel);
    if (edge_count[channel] == 0)
      return base_level[channel];
    return edge_level[channel][edge_count[channel] - 1];
  endfunction

  // Drop the oldest edge and make its level the base
  function automatic void drop_oldest(int channel);
    base_level[channel] = edge_level[channel][0];
    for (int i = 1; i < edge_count[channel]; i++) begin
      edge_time[channel][i - 1] = edge_time[channel][i];
      edge_level[channel][i - 1] = edge_level[channel][i];
    end
    edge_count[channel]--;
  endfunction

  // Record an edge of hit[c]; both lines of a channel report it, so repeats are ignored
  function automatic void record(int channel, logic level, longint time_ps);
    bit value;
    value = (level === 1'b1);
    if (value == last_level(channel))
      return;
    if (edge_count[channel] == HISTORY)
      drop_oldest(channel);
    edge_time[channel][edge_count[channel]] = time_ps;
    edge_level[channel][edge_count[channel]] = value;
    edge_count[channel]++;
  endfunction

  // Record the hit pins after the bench changed them
  function automatic void record_hit(logic [CHANNELS-1:0] level, longint time_ps);
    for (int c = 0; c < CHANNELS; c++)
      record(c, level[c], time_ps);
  endfunction

  // Node k is high when the newest edge that has reached it by time_ps is a rising one.
  // A rising edge that overtakes an older falling one inside the line swallows the low gap.
  function automatic logic [TAPS-1:0] nodes_at(int channel, longint time_ps);
    logic [TAPS-1:0] result;
    for (int k = 0; k < TAPS; k++) begin
      bit value;
      value = base_level[channel];
      for (int i = edge_count[channel] - 1; i >= 0; i--) begin
        if (edge_time[channel][i] + longint'(k + 1) * tap_delay_ps(edge_level[channel][i]) <= time_ps) begin
          value = edge_level[channel][i];
          break;
        end
      end
      result[k] = value;
    end
    return result;
  endfunction

  // Recompute one channel's nodes for the sampling edge at sample_time_ps
  function automatic void update(int channel);
    logic [TAPS-1:0] value;

    // Forget edges that every node has passed
    while (edge_count[channel] >= 2 &&
           edge_time[channel][1] + longint'(TAPS) * tap_delay_ps(edge_level[channel][1]) <= sample_time_ps)
      drop_oldest(channel);
    if (edge_count[channel] == 1 &&
        edge_time[channel][0] + longint'(TAPS) * tap_delay_ps(edge_level[channel][0]) <= sample_time_ps)
      drop_oldest(channel);

    if (edge_count[channel] == 0)
      value = {TAPS{base_level[channel]}};
    else
      value = nodes_at(channel, sample_time_ps);
    if (value !== node[channel])
      node[channel] = value;
  endfunction

  // Ask for the nodes at the clock edge at edge_ps; the listener of sample_request calls update_all
  function automatic void request_sample(longint edge_ps);
    configure();
    sample_time_ps = edge_ps;
    ->sample_request;
  endfunction

  function automatic void update_all();
    for (int c = 0; c < CHANNELS; c++)
      update(c);
  endfunction

  // Channel and tap of a line buffer from its instance path, in RTL (channel[3].u_lead_line.tap[17].u_buffer)
  // or in a flat netlist (channel\[3\].u_lead_line.tap\[17\].u_buffer)
  function automatic int find_text(string text, string pattern, int from);
    for (int i = from; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  function automatic int number_after(string text, int from, output int value);
    int i;
    i = from;
    while (i < text.len() && (text[i] < "0" || text[i] > "9"))
      i++;
    if (i >= text.len())
      return -1;
    value = 0;
    while (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
      value = value * 10 + (text[i] - "0");
      i++;
    end
    return i;
  endfunction

  // The parser is kept out of line; the simulator would otherwise copy it into every buffer instance
  function automatic bit find_tap(string path, output int channel, output int tap);
    /* verilator no_inline_task */
    int at;
    string trimmed;
    channel = 0;
    tap = 0;
    trimmed = path;
    while (trimmed.len() > 0 && (trimmed[trimmed.len() - 1] == " " || trimmed[trimmed.len() - 1] == "\\"))
      trimmed = trimmed.substr(0, trimmed.len() - 2);
    if (trimmed.len() < 8 || trimmed.substr(trimmed.len() - 8, trimmed.len() - 1) != "u_buffer")
      return 1'b0;
    at = find_text(trimmed, "channel", 0);
    if (at < 0 || number_after(trimmed, at + 7, channel) < 0)
      return 1'b0;
    at = find_text(trimmed, "_line", at);
    if (at < 0 || (find_text(trimmed, "u_lead_line", 0) < 0 && find_text(trimmed, "u_trail_line", 0) < 0))
      return 1'b0;
    at = find_text(trimmed, "tap", at);
    if (at < 0 || number_after(trimmed, at + 3, tap) < 0)
      return 1'b0;
    return channel < CHANNELS && tap < TAPS;
  endfunction

endpackage

// Delay cell of a line tap; its output feeds only the tap's buffer, which takes the node from the package
module sg13g2_dlygate4sd2_1 (X, A);
  output X;
  input A;

  assign X = A;
endmodule

// Buffer cell of a line tap, or a plain buffer elsewhere. A tap passes its own input on, in place of the
// package's node, when that input disagrees with the node before it, so that a broken or stuck line
// node reaches the sample flops and the decode.
module sg13g2_buf_1 (X, A);
  output X;
  input A;

  bit line_tap = 1'b0;
  int channel = 0;
  int tap = 0;
  string path;

  initial begin
    $sformat(path, "%m");
    line_tap = tdc_line_cells_pkg::find_tap(path, channel, tap);
  end

  wire previous = tdc_line_cells_pkg::node[channel][tap == 0 ? 0 : tap - 1];
  wire intact = tap == 0 || A === previous;

  assign X = line_tap && intact ? tdc_line_cells_pkg::node[channel][tap] : A;
endmodule
