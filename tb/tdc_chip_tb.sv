// Wisenta-TDC chip testbench
`timescale 1ns/1ps


module tdc_chip_tb;
    import tdc_model_pkg::*;

    // Chip ports
    logic [7:0] hit;
    logic       core_clk;
    logic       rst_n;
    logic       shot_sync;
    logic       test_mode;
    logic       scan_en;
    logic [3:0] scan_in;
    logic [3:0] dl_data;
    logic       dl_clk;
    logic       dl_frame;
    wire        laser_fire;
    wire        laser_en;
    wire        frame_done;
    wire  [7:0] ul_data;
    wire        ul_clk;
    wire        ul_frame;
    wire  [3:0] scan_out;

    tdc_chip dut (
        .hit        (hit),
        .laser_fire (laser_fire),
        .laser_en   (laser_en),
        .scan_in    (scan_in),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .shot_sync  (shot_sync),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .frame_done (frame_done),
        .ul_data    (ul_data),
        .ul_clk     (ul_clk),
        .ul_frame   (ul_frame),
        .dl_data    (dl_data),
        .dl_clk     (dl_clk),
        .dl_frame   (dl_frame),
        .scan_out   (scan_out)
    );

    typedef struct {
        longint rise_ps;
        longint fall_ps;
    } pulse_t;

    typedef struct {
        longint time_ps;
        logic   value;
    } hit_edge_t;

    // A frame as the receiver saw it
    class uplink_frame;
        word_queue_t words;
        bit          crc_good;
        longint      end_ps;
    endclass

    localparam int ACCEPT_NONE        = 0;
    localparam int ACCEPT_SHOTS       = 1;
    localparam int ACCEPT_CALIBRATION = 2;

    // Settings
    int          seed;
    int unsigned core_period_ps;
    int unsigned link_period_ps = 20000;
    int          tap_rise;
    int          tap_fall;
    int          failures       = 0;
    int          checks         = 0;
    longint      watchdog_ns    = 3000000;

    // Clocks
    bit          core_running   = 1'b0;
    bit          link_running   = 1'b0;
    longint      edge_count     = 0;
    longint      last_edge_ps   = 0;

    // Model state
    int                 line_chain  [LINES];
    int                 line_mismatches = 0;
    pulse_t             pulses      [CHANNELS][$];
    hit_edge_t          hit_edges   [CHANNELS][$];
    event               hit_scheduled;
    line_decoder        lead_decoder [CHANNELS];
    line_decoder        trail_decoder[CHANNELS];
    frontend_model      frontend    [CHANNELS];
    int                 acceptance  = ACCEPT_NONE;
    logic [7:0]         enabled     = 8'hFF;
    longint             fire_edge   = -1000000;
    int unsigned        range_cycles = 1000;
    bit                 window_enabled = 1'b1;
    int unsigned        expected_bins [CHANNELS][BINS];
    int unsigned        expected_out_of_range [CHANNELS];
    int unsigned        events_seen [CHANNELS];
    logic [15:0]        lead_table  [512];
    logic [15:0]        trail_table [512];
    logic [31:0]        walk_table  [256];
    logic [15:0]        lead_valid  = 16'h0;
    logic [15:0]        trail_valid = 16'h0;
    logic [7:0]         walk_valid  = 8'h0;
    correction_config_t cfg;
    int                 frame_number = 0;
    int                 fires       = 0;
    int                 fire_cycles_seen = 0;

    // Calibration model
    int                 cal_log2_hits = 12;
    int unsigned        cal_counts  [LINES][64];
    int unsigned        cal_total   [LINES];

    // Uplink receiver
    uplink_frame        histogram_frames[$];
    uplink_frame        last_histogram;
    uplink_frame        readback_frames[$];
    int                 bad_frames  = 0;
    bit                 receiver_clear = 1'b0;

    // Port monitors
    longint             frame_done_rise_edge = -1;
    longint             frame_done_fall_edge = -1;


    // Record a failed check and carry on, so that every mismatch is reported
    // Simulation time in ps. $realtime is copied to a variable first, because
    // the simulator lost its fraction of a ns inside an expression.
    function automatic longint now_ps();
        realtime now_ns;
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    function automatic void fail(string message);
        failures++;
        $display("[%0t] CHECK FAILED: %s", $time, message);
    endfunction

    function automatic void check(bit condition, string message);
        checks++;
        if (!condition)
            fail(message);
    endfunction

    function automatic void check_value(longint got, longint expected, string what);
        checks++;
        if (got !== expected)
            fail($sformatf("%s: expected 0x%0h, chip gave 0x%0h", what, expected, got));
    endfunction

    task automatic watchdog();
        #(watchdog_ns * 1ns);
        fail($sformatf("watchdog: test still running after %0d us", watchdog_ns / 1000));
        finish_bench();
    endtask

    task automatic finish_bench();
        $display("[%0t] %0d checks, %0d failed", $time, checks, failures);
        if (failures == 0 && checks > 0)
            $display("BENCH PASS");
        else begin
            $display("BENCH FAIL");
            $error("%0d of %0d checks failed", failures, checks);
        end
        $finish;
    endtask

    // Core clock, with the tap outputs brought up to date before each rising
    // edge, the only one that samples the lines
    initial begin
        core_clk = 1'b0;
        forever begin
            if (!core_running)
                wait (core_running);
            #((core_period_ps / 2 - 1) * 1ps);
            delay_cell_sim_pkg::scheduler::sample_update(now_ps() + 1);
            #1ps;
            core_clk     = 1'b1;
            edge_count   = edge_count + 1;
            last_edge_ps = now_ps();
            model_edge();
            #((core_period_ps - core_period_ps / 2) * 1ps);
            core_clk = 1'b0;
        end
    end

    // Link clock from the host
    initial begin
        dl_clk = 1'b0;
        forever begin
            if (!link_running)
                wait (link_running);
            #((link_period_ps / 2) * 1ps);
            dl_clk = 1'b1;
            #((link_period_ps / 2) * 1ps);
            dl_clk = 1'b0;
        end
    end

    // Hit drivers, one edge queue a channel
    for (genvar c = 0; c < CHANNELS; c++) begin : hit_driver
        initial begin
            hit_edge_t next;
            longint    wait_ps;
            forever begin
                if (hit_edges[c].size() == 0)
                    @(hit_scheduled);
                else begin
                    next = hit_edges[c][0];
                    wait_ps = next.time_ps - now_ps();
                    if (wait_ps > 0)
                        #(wait_ps * 1ps);

                    hit[c] = next.value;
                    delay_cell_sim_pkg::report_count <= delay_cell_sim_pkg::report_count + 1;
                    void'(hit_edges[c].pop_front());
                end
            end
        end
    end

    // Schedule one pulse on hit[c]; pulses of a channel must come in time order
    function automatic void schedule_pulse(int c, longint rise_ps, longint width_ps);
        pulse_t pulse;
        pulse.rise_ps = rise_ps;
        pulse.fall_ps = rise_ps + width_ps;
        if (pulses[c].size() != 0 && pulses[c][$].fall_ps >= rise_ps)
            fail($sformatf("bench: pulse on channel %0d scheduled out of order", c));
        pulses[c].push_back(pulse);
        hit_edges[c].push_back('{pulse.rise_ps, 1'b1});
        hit_edges[c].push_back('{pulse.fall_ps, 1'b0});
        -> hit_scheduled;
    endfunction

    // Time of core edge index e while the clock runs
    function automatic longint edge_time(longint e);
        return last_edge_ps + (e - edge_count) * core_period_ps;
    endfunction

    // Line nodes of channel c at time t: node k is high inside a pulse from
    // its rise plus k+1 rising taps to its fall plus k+1 falling taps
    function automatic logic [63:0] line_nodes(int c, longint t, output bit active);
        logic [63:0] nodes = 64'h0;
        longint      low;
        longint      high;
        active = 1'b0;
        while (pulses[c].size() > 1 && pulses[c][0].fall_ps + 64 * tap_fall + 4 * core_period_ps < t)
            void'(pulses[c].pop_front());
        foreach (pulses[c][i]) begin
            if (pulses[c][i].rise_ps + tap_rise > t)
                break;
            if (pulses[c][i].fall_ps + 64 * tap_fall + 2 * core_period_ps < t)
                continue;
            active = 1'b1;
            high = (t - pulses[c][i].rise_ps) / tap_rise - 1;
            low  = (t < pulses[c][i].fall_ps) ? 0 : (t - pulses[c][i].fall_ps) / tap_fall;
            if (high > 63)
                high = 63;
            for (longint k = low; k <= high; k++)
                nodes[k] = 1'b1;
        end
        return nodes;
    endfunction

    // Compare the bench's line nodes with the delay cells' outputs in the chip
    function automatic void compare_line(int c, logic [63:0] nodes);
        logic [63:0] chip;
        for (int t = 0; t < 2; t++) begin
            if (line_chain[2 * c + t] < 0)
                continue;
            chip = delay_cell_sim_pkg::scheduler::chain_nodes(line_chain[2 * c + t]);
            if (chip !== nodes) begin
                line_mismatches++;
                if (line_mismatches <= 4)
                    fail($sformatf("bench: nodes of channel %0d line %0d at edge %0d are %h in the delay cells, %h in the model",
                                   c, t, edge_count, chip, nodes));
            end
        end
    endfunction

    // Find the chain of each line from the name of its first tap
    function automatic void map_chains();
        string name;
        int    at;
        foreach (line_chain[i])
            line_chain[i] = -1;
        for (int ch = 0; ch < delay_cell_sim_pkg::scheduler::chain_count; ch++) begin
            name = delay_cell_sim_pkg::scheduler::cell_name[delay_cell_sim_pkg::scheduler::head[ch]];
            for (int c = 0; c < CHANNELS; c++) begin
                if (delay_cell_sim_pkg::scheduler::contains(name, $sformatf("channel[%0d].u_lead_line", c)))
                    line_chain[2 * c] = ch;
                if (delay_cell_sim_pkg::scheduler::contains(name, $sformatf("channel[%0d].u_trail_line", c)))
                    line_chain[2 * c + 1] = ch;
            end
        end
        foreach (line_chain[i])
            check(line_chain[i] >= 0, $sformatf("delay line %0d not found by name", i));
    endfunction

    // One sampling edge of the model: decode, pair, correct and count
    function automatic void model_edge();
        logic [63:0] nodes;
        bit          active;
        int          lead_code;
        int          trail_code;
        bit          accepting;
        bit          in_window;
        event_t      ev;
        int          bin;
        for (int c = 0; c < CHANNELS; c++) begin
            nodes      = line_nodes(c, last_edge_ps, active);
            lead_code  = -1;
            trail_code = -1;
            if (active) begin
                compare_line(c, nodes);
                lead_code  = lead_decoder[c].step(nodes);
                trail_code = trail_decoder[c].step(nodes);
            end else begin
                lead_decoder[c].clear();
                trail_decoder[c].clear();
            end
            accepting = enabled[c] && acceptance != ACCEPT_NONE;
            in_window = window_enabled && edge_count >= fire_edge && edge_count < fire_edge + longint'(range_cycles);
            frontend[c].step(lead_code, trail_code, edge_count[15:0], accepting, in_window,
                             acceptance == ACCEPT_CALIBRATION, fire_edge[15:0]);
            while (frontend[c].pushed.size() != 0) begin
                ev = frontend[c].pushed.pop_front();
                events_seen[c]++;
                if (acceptance == ACCEPT_CALIBRATION)
                    calibration_increments(c, ev);
                else begin
                    bin = correct_event(ev, c, lead_table, trail_table, walk_table, cfg);
                    if (bin < 0)
                        expected_out_of_range[c] = saturating_increment(expected_out_of_range[c]);
                    else
                        expected_bins[c][bin] = saturating_increment(expected_bins[c][bin]);
                end
            end
        end
    endfunction

    // Code-density increments of one calibration event
    function automatic void calibration_increments(int c, event_t ev);
        int limit = 1 << ((cal_log2_hits < 10) ? 10 : (cal_log2_hits > 15) ? 15 : cal_log2_hits);
        if (cal_total[2 * c] < limit) begin
            cal_counts[2 * c][ev.lead_fine]++;
            cal_total[2 * c]++;
        end
        if (cal_total[2 * c + 1] < limit) begin
            cal_counts[2 * c + 1][ev.trail_fine]++;
            cal_total[2 * c + 1]++;
        end
    endfunction

    function automatic void clear_expected_counts();
        for (int c = 0; c < CHANNELS; c++) begin
            foreach (expected_bins[c][b])
                expected_bins[c][b] = 0;
            expected_out_of_range[c] = 0;
            events_seen[c]           = 0;
            frontend[c].clear_counters();
        end
    endfunction

    // Uplink receiver: sample each half in the middle of its ul_clk phase
    initial begin
        logic [7:0]  high_byte;
        logic        high_frame;
        logic        low_frame;
        logic [15:0] word;
        int          length = 0;
        uplink_frame current;
        forever begin
            @(posedge ul_clk);
            #5ns;
            high_byte  = ul_data;
            high_frame = ul_frame;
            @(negedge ul_clk);
            #5ns;
            low_frame = ul_frame;
            word      = {high_byte, ul_data};
            if (receiver_clear || rst_n !== 1'b1) begin
                current        = null;
                receiver_clear = 1'b0;
                if (rst_n !== 1'b1)
                    continue;
            end
            if (high_frame !== low_frame) begin
                fail($sformatf("uplink: ul_frame %b with the high byte and %b with the low byte", high_frame,
                               low_frame));
                continue;
            end
            if (high_frame !== 1'b1)
                continue;
            if (current == null) begin
                current = new();
                if (word == HISTOGRAM_HEADER)
                    length = HISTOGRAM_WORDS;
                else if (word == READBACK_HEADER)
                    length = READBACK_WORDS;
                else begin
                    fail($sformatf("uplink: frame starts with unknown word 0x%04h", word));
                    current = null;
                    continue;
                end
            end
            current.words.push_back(word);
            if (current.words.size() == length) begin
                current.crc_good = frame_crc_good(current.words);
                current.end_ps   = now_ps();
                if (!current.crc_good) begin
                    bad_frames++;
                    fail($sformatf("uplink: CRC-32 of a frame starting 0x%04h does not match", current.words[0]));
                end
                if (length == HISTOGRAM_WORDS)
                    histogram_frames.push_back(current);
                else
                    readback_frames.push_back(current);
                current = null;
            end
        end
    end

    // Port monitors
    always @(posedge laser_fire) begin
        fire_edge = edge_count;
        fires++;
    end

    always @(posedge frame_done)
        frame_done_rise_edge = edge_count;

    always @(negedge frame_done)
        frame_done_fall_edge = edge_count;

    task automatic wait_core_cycles(int cycles);
        repeat (cycles)
            @(posedge core_clk);
    endtask

    task automatic wait_link_cycles(int cycles);
        repeat (cycles)
            @(posedge dl_clk);
    endtask

    task automatic wait_until_edge(longint e);
        while (edge_count < e)
            @(posedge core_clk);
    endtask

    localparam int HOST_NIBBLES        = 0;
    localparam int HOST_BYTES          = 1;
    localparam int HOST_REGISTER_WRITE = 2;
    localparam int HOST_REGISTER_READ  = 3;
    localparam int HOST_TABLE_WRITE    = 4;
    localparam int HOST_TABLE_READ     = 5;
    localparam int HOST_FRAME_START    = 6;

    // Host requests: packets are built and driven in one service process,
    // so that their code exists once however often the tests send
    typedef struct {
        int          kind;
        logic [7:0]  address;
        logic [15:0] index;
        logic [31:0] data;
    } host_request_t;

    host_request_t host_requests[$];
    logic [3:0]    host_nibbles[$];
    bit            host_frames[$];
    byte_queue_t   host_bytes;
    int            host_issued    = 0;
    int            host_completed = 0;
    event          host_posted;
    event          host_done;

    initial begin : host_service
        host_request_t request;
        byte_queue_t   bytes;
        forever begin
            if (host_requests.size() == 0)
                @(host_posted);
            else begin
                request = host_requests.pop_front();
                case (request.kind)
                    HOST_BYTES:          bytes = host_bytes;
                    HOST_REGISTER_WRITE: bytes = register_write_packet(request.address, request.data);
                    HOST_REGISTER_READ:  bytes = register_read_packet(request.address);
                    HOST_TABLE_WRITE:    bytes = table_write_packet(request.address, request.index, request.data);
                    HOST_TABLE_READ:     bytes = table_read_packet(request.address, request.index);
                    HOST_FRAME_START:    bytes = frame_start_packet();
                    default:             bytes.delete();
                endcase
                if (request.kind != HOST_NIBBLES) begin
                    host_nibbles.delete();
                    host_frames.delete();
                    foreach (bytes[i]) begin
                        host_nibbles.push_back(bytes[i][7:4]);
                        host_nibbles.push_back(bytes[i][3:0]);
                        host_frames.push_back(1'b1);
                        host_frames.push_back(1'b1);
                    end
                end

                // Drive one nibble a dl_clk edge, 2.5 ns after it, and
                // abandon the packet when the chip is reset
                foreach (host_nibbles[i]) begin
                    if (rst_n !== 1'b1)
                        break;
                    if (i % 2 == 0)
                        @(posedge dl_clk);
                    else
                        @(negedge dl_clk);
                    #2.5ns;
                    dl_data  = host_nibbles[i];
                    dl_frame = host_frames[i];
                end
                @(posedge dl_clk);
                #2.5ns;
                dl_frame = 1'b0;
                dl_data  = 4'h0;
                @(posedge dl_clk);
                @(posedge dl_clk);
                host_completed++;
                -> host_done;
            end
        end
    end

    task automatic host_send(int kind, logic [7:0] address, logic [15:0] index, logic [31:0] data);
        int ticket;
        host_requests.push_back('{kind, address, index, data});
        host_issued++;
        ticket = host_issued;
        -> host_posted;
        while (host_completed < ticket)
            @(host_done);
    endtask

    task automatic send_nibbles(const ref logic [3:0] nibbles[$], const ref bit frames[$]);
        host_nibbles = nibbles;
        host_frames  = frames;
        host_send(HOST_NIBBLES, 8'h0, 16'h0, 32'h0);
    endtask

    task automatic send_bytes(byte_queue_t bytes);
        host_bytes = bytes;
        host_send(HOST_BYTES, 8'h0, 16'h0, 32'h0);
    endtask

    task automatic write_register(logic [7:0] address, logic [31:0] data);
        host_send(HOST_REGISTER_WRITE, address, 16'h0, data);
    endtask

    task automatic write_table(int table_number, int index, logic [31:0] data);
        host_send(HOST_TABLE_WRITE, table_number[7:0], index[15:0], data);
    endtask

    task automatic send_frame_start();
        host_send(HOST_FRAME_START, 8'h0, 16'h0, 32'h0);
    endtask

    task automatic send_register_read(logic [7:0] address);
        host_send(HOST_REGISTER_READ, address, 16'h0, 32'h0);
    endtask

    task automatic send_table_read(int table_number, int index);
        host_send(HOST_TABLE_READ, table_number[7:0], index[15:0], 32'h0);
    endtask

    // Wait for the next readback frame
    task automatic receive_readback(output uplink_frame frame, input int timeout_us = 200);
        longint deadline = now_ps() + longint'(timeout_us) * 1000000;
        frame = null;
        while (readback_frames.size() == 0 && now_ps() < deadline)
            #20ns;
        if (readback_frames.size() != 0)
            frame = readback_frames.pop_front();
    endtask

    // Read a register or a table entry and check the readback's framing,
    // in one service process like the host
    logic [7:0]  read_source;
    logic [7:0]  read_table_number;
    int          read_index;
    string       read_what;
    logic [31:0] read_data;
    logic [7:0]  read_status;
    int          read_issued    = 0;
    int          read_completed = 0;
    event        read_posted;
    event        read_done;

    initial begin : read_service
        uplink_frame frame;
        forever begin
            while (read_completed == read_issued)
                @(read_posted);
            if (read_source == 0)
                send_register_read(read_index[7:0]);
            else
                send_table_read(read_table_number, read_index[15:0]);
            receive_readback(frame);
            read_data   = 32'hx;
            read_status = 8'hx;
            if (frame == null)
                fail($sformatf("no readback frame for %s", read_what));
            else begin
                check_value(frame.words[0], READBACK_HEADER, {read_what, " readback header"});
                check_value(frame.words[1][15:8], read_source, {read_what, " readback source"});
                check_value(frame.words[2], (read_source == 0) ? read_index[7:0] : read_index[15:0],
                            {read_what, " readback address"});
                check(frame.crc_good, {read_what, " readback CRC-32"});
                read_status = frame.words[1][7:0];
                read_data   = {frame.words[3], frame.words[4]};
            end
            read_completed++;
            -> read_done;
        end
    end

    task automatic read_item(logic [7:0] source, logic [7:0] table_number, int index, output logic [31:0] data,
                             output logic [7:0] status, input string what);
        read_source       = source;
        read_table_number = table_number;
        read_index        = index;
        read_what         = what;
        read_issued++;
        -> read_posted;
        while (read_completed < read_issued)
            @(read_done);
        data   = read_data;
        status = read_status;
    endtask

    task automatic read_register(logic [7:0] address, output logic [31:0] data);
        logic [7:0] status;
        read_item(8'd0, 8'd0, address, data, status, $sformatf("register 0x%02h", address));
        check_value(status, 0, $sformatf("register 0x%02h readback status", address));
    endtask

    task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
        logic [31:0] data;
        read_register(address, data);
        check_value(data, expected, what);
    endtask

    task automatic read_table(int table_number, int index, output logic [31:0] data, output logic [7:0] status);
        read_item(8'(table_number + 1), 8'(table_number), index, data, status,
                  $sformatf("table %0d entry %0d", table_number, index));
    endtask

    // Set the acquisition registers and their model copies
    task automatic configure(logic [7:0] channels, int shots, int range, int fire_cycles = 4);
        write_register(REGISTER_CHANNEL_ENABLE, channels);
        write_register(REGISTER_SHOTS_PER_FRAME, shots);
        write_register(REGISTER_RANGE_CYCLES, range);
        write_register(REGISTER_LASER, {16'd0, fire_cycles[7:0], 8'd1});
        write_register(REGISTER_PERIOD_PS, cfg.period_ps);
        write_register(REGISTER_WALK_BASE_PS, cfg.walk_base_ps);
        write_register(REGISTER_WALK_SHIFT, cfg.walk_shift);
        write_register(REGISTER_LASER_OFFSET_PS, cfg.laser_offset_ps);
        write_register(REGISTER_WINDOW_START_PS, cfg.window_start_ps);
        write_register(REGISTER_BIN_SHIFT, cfg.bin_shift);
        enabled      = channels;
        range_cycles = range;
    endtask

    function automatic void reset_model();
        cfg = '{period_ps: 8511, walk_base_ps: 0, walk_shift: 8, laser_offset_ps: 0, window_start_ps: 0, bin_shift: 0};
        acceptance    = ACCEPT_NONE;
        enabled       = 8'hFF;
        range_cycles  = 1000;
        lead_valid    = 16'h0;
        trail_valid   = 16'h0;
        walk_valid    = 8'h0;
        frame_number  = 0;
        cal_log2_hits = 12;
        clear_expected_counts();
        for (int c = 0; c < CHANNELS; c++) begin
            lead_decoder[c].clear();
            trail_decoder[c].clear();
            frontend[c].open = 1'b0;
        end
    endfunction

    // Reset the chip for length_ns and wait for the bank sweep to end
    task automatic reset_chip(int length_ns = 100, bit wait_idle = 1'b1);
        rst_n          = 1'b0;
        receiver_clear = 1'b1;
        histogram_frames.delete();
        readback_frames.delete();
        reset_model();
        #(length_ns * 1ns);
        rst_n = 1'b1;
        if (wait_idle)
            wait_idle_state();
    endtask

    // Poll STATUS until banks_clear
    task automatic wait_idle_state(int tries = 400);
        logic [31:0] status;
        wait_core_cycles(520);
        repeat (tries) begin
            read_register(REGISTER_STATUS, status);
            if (status[STATUS_BANKS_CLEAR] === 1'b1)
                return;
            wait_core_cycles(200);
        end
        fail("chip never reached idle (STATUS.banks_clear)");
    endtask

    // Write every entry of the tables of the given channels
    task automatic preload_tables(logic [7:0] channels);
        for (int c = 0; c < CHANNELS; c++) begin
            if (!channels[c])
                continue;
            for (int k = 0; k < 64; k++)
                write_table(TABLE_LEAD, {c[2:0], k[5:0]}, lead_table[{c[2:0], k[5:0]}]);
            for (int k = 0; k < 64; k++)
                write_table(TABLE_TRAIL, {c[2:0], k[5:0]}, trail_table[{c[2:0], k[5:0]}]);
            for (int k = 0; k < 32; k++)
                write_table(TABLE_WALK, {c[2:0], k[4:0]}, walk_table[{c[2:0], k[4:0]}]);
            lead_valid[c]  = 1'b1;
            trail_valid[c] = 1'b1;
            walk_valid[c]  = 1'b1;
        end
    endtask

    // Tables near a real line: entry k is the middle of code k
    function automatic void nominal_tables();
        for (int c = 0; c < CHANNELS; c++) begin
            for (int k = 0; k < 64; k++) begin
                lead_table[{c[2:0], k[5:0]}]  = 16'(k * tap_rise + tap_rise / 2);
                trail_table[{c[2:0], k[5:0]}] = 16'(k * tap_fall + tap_fall / 2);
            end
            for (int k = 0; k < 32; k++)
                walk_table[{c[2:0], k[4:0]}] = {16'(200 - 6 * k), 16'(-6)};
        end
    endfunction

    // Frame start, confirmed by STATUS.frame_active before any shot
    task automatic start_frame();
        logic [31:0] status;
        clear_expected_counts();
        fires = 0;
        send_frame_start();
        acceptance = ACCEPT_SHOTS;
        fire_edge  = -1000000;
        read_register(REGISTER_STATUS, status);
        check(status[STATUS_FRAME_ACTIVE] === 1'b1, $sformatf("frame start not accepted, STATUS 0x%08h", status));
    endtask

    // One shot: shot_sync high for 3 cycles, then wait for laser_fire
    task automatic fire_shot(output longint fired_edge);
        int fires_before = fires;
        shot_sync = 1'b1;
        wait_core_cycles(3);
        shot_sync = 1'b0;
        for (int i = 0; i < 20 && fires == fires_before; i++)
            @(posedge core_clk);
        if (fires == fires_before) begin
            fail("laser_fire did not rise after a shot_sync edge");
            fired_edge = edge_count;
            fire_edge  = edge_count;
        end else
            fired_edge = fire_edge;
    endtask

    // Close the model's acceptance once the last window has closed
    task automatic end_shots(longint last_fire);
        wait_until_edge(last_fire + range_cycles);
        acceptance = ACCEPT_NONE;
    endtask

    // Compare a received histogram frame with the model, word by word, in
    // one service process like the host
    string histogram_what;
    bit    histogram_aborted;
    int    histogram_timeout_us;
    int    histogram_issued    = 0;
    int    histogram_completed = 0;
    event  histogram_posted;
    event  histogram_done;

    initial begin : histogram_service
        uplink_frame       frame;
        word_queue_t       expected;
        channel_counters_t counters[CHANNELS];
        longint            deadline;
        int                mismatches;
        forever begin
            while (histogram_completed == histogram_issued)
                @(histogram_posted);
            for (int c = 0; c < CHANNELS; c++) begin
                counters[c].overflow      = 0;
                counters[c].lead_drop     = frontend[c].lead_drop;
                counters[c].orphan_trail  = frontend[c].orphan_trail;
                counters[c].out_of_range  = expected_out_of_range[c];
                counters[c].window_reject = frontend[c].window_reject;
            end
            expected   = histogram_frame(frame_number[15:0], fires[15:0], histogram_aborted, expected_bins, counters);
            deadline   = now_ps() + longint'(histogram_timeout_us) * 1000000;
            mismatches = 0;
            while (histogram_frames.size() == 0 && now_ps() < deadline)
                #100ns;
            checks++;
            if (histogram_frames.size() == 0)
                fail($sformatf("%s: no histogram frame", histogram_what));
            else begin
                frame          = histogram_frames.pop_front();
                last_histogram = frame;
                frame_number++;
                foreach (expected[i])
                    if (frame.words[i] !== expected[i]) begin
                        mismatches++;
                        if (mismatches <= 12)
                            fail($sformatf("%s: %s expected %0d (0x%04h), chip gave %0d (0x%04h)", histogram_what,
                                           histogram_word_name(i), expected[i], expected[i], frame.words[i],
                                           frame.words[i]));
                    end
                if (mismatches > 12)
                    fail($sformatf("%s: %0d words differ in all", histogram_what, mismatches));
                $display("[%0t] %s: histogram frame %0d checked, %0d words differ", $time, histogram_what,
                         frame_number - 1, mismatches);
            end
            histogram_completed++;
            -> histogram_done;
        end
    end

    task automatic expect_histogram(string what, bit aborted = 1'b0, int timeout_us = 400);
        histogram_what       = what;
        histogram_aborted    = aborted;
        histogram_timeout_us = timeout_us;
        histogram_issued++;
        -> histogram_posted;
        while (histogram_completed < histogram_issued)
            @(histogram_done);
    endtask

    // Wait for frame_done to fall after a readout
    task automatic wait_frame_done_low(int timeout_us = 100);
        longint deadline = now_ps() + longint'(timeout_us) * 1000000;
        while (frame_done === 1'b1 && now_ps() < deadline)
            #100ns;
        check(frame_done === 1'b0, "frame_done still high after the histogram frame");
    endtask

    // Bench start: ports, clocks, the delay-cell probe, then a minimum reset
    task automatic start_bench();
        real period_ns;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        core_period_ps = 8510;
        if ($value$plusargs("period_ns=%f", period_ns))
            core_period_ps = int'(period_ns * 1000.0);
        tap_rise = delay_cell_sim_pkg::scheduler::tap_rise_ps();
        tap_fall = delay_cell_sim_pkg::scheduler::tap_fall_ps();
        for (int c = 0; c < CHANNELS; c++) begin
            lead_decoder[c]  = new(1'b0);
            trail_decoder[c] = new(1'b1);
            frontend[c]      = new();
        end
        hit       = 8'h0;
        rst_n     = 1'b0;
        shot_sync = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 4'h0;
        dl_data   = 4'h0;
        dl_frame  = 1'b0;
        foreach (lead_table[i]) lead_table[i] = 16'h0;
        foreach (trail_table[i]) trail_table[i] = 16'h0;
        foreach (walk_table[i]) walk_table[i] = 32'h0;
        reset_model();
        delay_cell_sim_pkg::scheduler::probe();
        $display("[%0t] delay cells: %0d chains found", $time, delay_cell_sim_pkg::scheduler::chain_count);
        check_value(delay_cell_sim_pkg::scheduler::chain_count, LINES, "delay line chains in the chip");
        map_chains();
        core_running = 1'b1;
        #($urandom_range(1000, 19000) * 1ps);
        link_running = 1'b1;
        #100ns;
        rst_n = 1'b1;
        wait_idle_state();
        $display("[%0t] reset done, chip idle", $time);
    endtask

    // Sum of bins and of out-of-range counts in a received histogram frame
    function automatic longint accepted_events(uplink_frame frame);
        longint total = 0;
        if (frame == null)
            return 0;
        for (int i = 4; i < 4 + CHANNELS * BINS; i++)
            total += frame.words[i];
        for (int c = 0; c < CHANNELS; c++)
            total += frame.words[4 + CHANNELS * BINS + COUNTERS * c + 3];
        return total;
    endfunction

    function automatic longint dropped_events(uplink_frame frame);
        longint total = 0;
        if (frame == null)
            return 0;
        for (int c = 0; c < CHANNELS; c++)
            total += frame.words[4 + CHANNELS * BINS + COUNTERS * c] + frame.words[4 + CHANNELS * BINS + COUNTERS * c + 1];
        return total;
    endfunction

    // Random pulse: rise at a random phase of cycle e (before its line
    // input), width in ps
    function automatic void pulse_in_cycle(int c, longint e, int width_ps);
        schedule_pulse(c, edge_time(e) + $urandom_range(core_period_ps - 1), width_ps);
    endfunction

    // Workload: 8 channels, one pulse every 8 cycles each
    task automatic test_workload();
        int     shots  = 2;
        int     bursts = 60;
        int     range  = 8 * bursts + 48;
        int     offset [CHANNELS];
        longint fired;
        longint cycles;
        longint accepted;
        nominal_tables();
        cfg.bin_shift = 13;
        configure(8'hFF, shots, range);
        $display("[%0t] workload: preloading the tables of 8 channels", $time);
        preload_tables(8'hFF);
        foreach (offset[c])
            offset[c] = $urandom_range(7);
        start_frame();
        for (int s = 0; s < shots; s++) begin
            fire_shot(fired);
            $display("[%0t] workload: shot %0d fired at edge %0d", $time, s, fired);
            for (int b = 0; b < bursts; b++)
                for (int c = 0; c < CHANNELS; c++)
                    pulse_in_cycle(c, fired + 8 + 8 * b + offset[c], $urandom_range(1500, 40000));
            if (s < shots - 1)
                wait_until_edge(fired + range + 4);
        end
        end_shots(fired);
        expect_histogram("workload");
        last_histogram_summary();
        cycles   = longint'(shots) * bursts * 8;
        accepted = accepted_events(last_histogram);
        check_value(accepted, longint'(shots) * bursts * CHANNELS, "workload events accepted by the pipeline");
        check_value(dropped_events(last_histogram), 0, "workload events dropped");
        $display("FIGURE events_per_1000_cycles %0d", accepted * 1000 / cycles);
        wait_frame_done_low();
    endtask

    function automatic void last_histogram_summary();
        $display("[%0t] frame: %0d events accepted, %0d dropped", $time, accepted_events(last_histogram),
                 dropped_events(last_histogram));
    endfunction

    // One frame whose last pulses close a fixed number of cycles before the
    // window ends; returns frame_done's delay after the window end
    task automatic burst_frame(logic [7:0] last_channels, output longint delay);
        int     range = 240;
        longint fired;
        longint close;
        start_frame();
        fire_shot(fired);

        // Mid-window burst on all channels, then the final pulses
        for (int c = 0; c < CHANNELS; c++)
            schedule_pulse(c, edge_time(fired + 60) + 3000, 20000);
        close = fired + range - 6;
        for (int c = 0; c < CHANNELS; c++)
            if (last_channels[c])
                schedule_pulse(c, edge_time(close - 4) - tap_rise - 1500, edge_time(close) - edge_time(close - 4));
        end_shots(fired);
        frame_done_rise_edge = -1;
        for (int i = 0; i < 2000 && frame_done_rise_edge < 0; i++)
            @(posedge core_clk);
        delay = frame_done_rise_edge - (fired + range);
        expect_histogram($sformatf("burst frame ending on channels 0x%02h", last_channels));
        wait_frame_done_low();
    endtask

    // Frame of bursts on all 8 channels every period cycles; returns the
    // events that the frame shows as dropped
    task automatic burst_train(int period, int bursts, bit exact, output longint dropped);
        longint fired;
        longint accepted;
        start_frame();
        fire_shot(fired);
        for (int b = 0; b < bursts; b++)
            for (int c = 0; c < CHANNELS; c++)
                schedule_pulse(c, edge_time(fired + 8 + period * b) + 2500, 12000);
        end_shots(fired);
        if (exact)
            expect_histogram($sformatf("bursts every %0d cycles", period));
        else begin
            // The model keeps no FIFO, so only the totals are checked here
            while (histogram_frames.size() == 0)
                @(posedge core_clk);
            last_histogram = histogram_frames.pop_front();
            frame_number++;
            check(last_histogram.crc_good, "burst frame CRC-32");
        end
        accepted = accepted_events(last_histogram);
        dropped  = dropped_events(last_histogram);
        $display("[%0t] burst: every %0d cycles, %0d events accepted, %0d dropped", $time, period, accepted, dropped);
        check_value(accepted + dropped, longint'(bursts) * CHANNELS, $sformatf("events of bursts every %0d cycles", period));
        wait_frame_done_low();
    endtask

    // Burst: an 8-channel return drains without loss, and the drain time is
    // the shortest burst period that the chip sustains without a drop. The
    // frame's drop counters show it at the ports: one burst more than the
    // pipeline drains between bursts overflows the FIFOs within a few bursts.
    task automatic test_burst();
        longint single_delay;
        longint burst_delay;
        longint dropped;
        int     drain = 0;
        nominal_tables();
        cfg.bin_shift = 11;
        configure(8'hFF, 1, 240);
        preload_tables(8'hFF);
        burst_frame(8'hFF, burst_delay);
        configure(8'hFF, 1, 48 * 16 + 40);
        burst_train(8, 48, 1'b1, dropped);
        check_value(dropped, 0, "events dropped from bursts every 8 cycles");
        if (dropped == 0) begin
            drain = 8;
            for (int period = 7; period >= 5 && drain == period + 1; period--) begin
                burst_train(period, 48, 1'b0, dropped);
                if (dropped == 0)
                    drain = period;
            end
        end else
            for (int period = 9; period <= 16 && drain == 0; period++) begin
                burst_train(period, 48, 1'b0, dropped);
                if (dropped == 0)
                    drain = period;
            end
        check(drain > 0, "no burst period without a drop");
        $display("FIGURE burst_drain_cycles %0d", drain);
    endtask

    // Send raw bytes with a CRC of their own
    task automatic send_with_crc(byte_queue_t bytes);
        append_crc8(bytes);
        send_bytes(bytes);
    endtask

    task automatic expect_link_errors(int errors, int overflows, string what);
        logic [31:0] data;
        read_register(REGISTER_LINK_ERRORS, data);
        check_value(data[15:0], errors, {what, ": packet_error_count"});
        check_value(data[31:16], overflows, {what, ": packet_overflow_count"});
    endtask

    // Link: every command, and every kind of bad packet
    task automatic test_link();
        logic [31:0] data;
        logic [7:0]  status;
        byte_queue_t bytes;
        logic [3:0]  nibbles[$];
        bit          frames[$];
        int          errors = 0;
        logic [7:0]  unlisted [3] = '{8'h12, 8'h40, 8'hFF};
        logic [31:0] reset_values [18] = '{32'h54444301, 32'h0, 32'h1, 32'h0, 32'h0, 32'hFF, 32'h400, 32'h1, 32'h3E8,
                                          32'h213F, 32'h0, 32'h0, 32'h0, 32'h0, 32'h8, 32'hC, 32'h0, 32'h0};
        logic [31:0] masks [18] = '{0, 0, 0, 0, 0, 32'hFF, 32'hFF01, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFFFFFF,
                                   32'hFFFFFFFF, 32'h1F, 32'hFFFFFFFF, 32'h1F, 32'hFFFF000F, 0, 0};

        // Read every register at its reset value
        $display("[%0t] link: register reset values", $time);
        for (int a = 0; a < 18; a++)
            expect_register(a[7:0], reset_values[a], $sformatf("register 0x%02h after reset", a));
        foreach (unlisted[i])
            expect_register(unlisted[i], 32'h0, "unlisted register");

        // Write every acquisition register and read it back
        $display("[%0t] link: register writes", $time);
        for (int a = 5; a < 16; a++) begin
            write_register(a[7:0], 32'hA5C3_5A3C ^ (a * 32'h01010101));
            expect_register(a[7:0], (32'hA5C3_5A3C ^ (a * 32'h01010101)) & masks[a],
                            $sformatf("register 0x%02h written", a));
            write_register(a[7:0], reset_values[a]);
        end
        write_register(8'h12, 32'hFFFFFFFF);
        expect_register(8'h12, 32'h0, "unlisted register written");
        write_register(REGISTER_ID, 32'h0);
        expect_register(REGISTER_ID, CHIP_ID, "ID after a write");

        // Write and read one entry of each table, with index bits above its size
        $display("[%0t] link: table writes and reads", $time);
        write_table(TABLE_LEAD, 16'hFE05, 32'hFFFF_1234);
        write_table(TABLE_TRAIL, 16'h012C, 32'h0000_BEEF);
        write_table(TABLE_WALK, 16'h03C8, 32'h89AB_CDEF);
        read_table(TABLE_LEAD, 16'h0005, data, status);
        check_value(status, 0, "lead table read status");
        check_value(data, 32'h0000_1234, "lead table entry 5");
        read_table(TABLE_LEAD, 16'hFE05, data, status);
        check_value(data, 32'h0000_1234, "lead table entry 5 read with high index bits");
        read_table(TABLE_TRAIL, 16'h012C, data, status);
        check_value(data, 32'h0000_BEEF, "trail table entry 300");
        read_table(TABLE_WALK, 16'h00C8, data, status);
        check_value(data, 32'h89AB_CDEF, "walk table entry 200");

        // Frame start with no channel enabled and no shot: an empty frame
        $display("[%0t] link: frame start", $time);
        configure(8'h00, 0, 100);
        start_frame();
        acceptance = ACCEPT_NONE;
        expect_histogram("empty frame");
        wait_frame_done_low();
        configure(8'hFF, 1, 1000);

        // Bad packets: each is dropped whole and counted once
        $display("[%0t] link: bad packets", $time);
        bytes = register_write_packet(REGISTER_BIN_SHIFT, 32'd7);
        bytes[6] = bytes[6] ^ 8'h01;
        send_bytes(bytes);
        errors++;
        expect_link_errors(errors, 0, "bad CRC");
        send_with_crc('{COMMAND_REGISTER_WRITE, REGISTER_BIN_SHIFT, 8'h00, 8'h00, 8'h07});
        errors++;
        expect_link_errors(errors, 0, "truncated register write");
        send_with_crc('{COMMAND_REGISTER_WRITE, REGISTER_BIN_SHIFT, 8'h00, 8'h00, 8'h00, 8'h07, 8'h00});
        errors++;
        expect_link_errors(errors, 0, "register write one byte long");
        send_with_crc('{COMMAND_TABLE_WRITE, 8'h00, 8'h00, 8'h05, 8'h00, 8'h00, 8'h11, 8'h11, 8'h00, 8'h00});
        errors++;
        expect_link_errors(errors, 0, "packet over 9 bytes");
        send_with_crc('{COMMAND_FRAME_START, 8'h00});
        errors++;
        expect_link_errors(errors, 0, "frame start with a field");
        send_with_crc('{8'h06, REGISTER_BIN_SHIFT});
        errors++;
        send_with_crc('{8'h00});
        errors++;
        send_with_crc('{8'hFF, 8'h00, 8'h00, 8'h00, 8'h00, 8'h07});
        errors++;
        expect_link_errors(errors, 0, "unknown commands");
        send_bytes(table_write_packet(8'd3, 16'h0005, 32'h2222));
        errors++;
        send_bytes(table_write_packet(8'd255, 16'h0005, 32'h3333));
        errors++;
        send_table_read(8'd3, 16'h0005);
        errors++;
        expect_link_errors(errors, 0, "bad table numbers");

        // An odd number of nibbles
        bytes = register_write_packet(REGISTER_BIN_SHIFT, 32'd7);
        nibbles.delete();
        frames.delete();
        foreach (bytes[i]) begin
            nibbles.push_back(bytes[i][7:4]);
            nibbles.push_back(bytes[i][3:0]);
        end
        nibbles.push_back(4'h5);
        foreach (nibbles[i])
            frames.push_back(1'b1);
        send_nibbles(nibbles, frames);
        errors++;
        expect_link_errors(errors, 0, "odd number of nibbles");

        // dl_frame glitches: one nibble, one byte, and a packet split by a one-nibble gap
        nibbles = '{4'h0, 4'h5};
        frames  = '{1'b1, 1'b0};
        send_nibbles(nibbles, frames);
        errors++;
        send_bytes('{COMMAND_FRAME_START});
        errors++;
        expect_link_errors(errors, 0, "dl_frame high for one nibble and for one byte");
        nibbles.delete();
        frames.delete();
        foreach (bytes[i]) begin
            nibbles.push_back(bytes[i][7:4]);
            nibbles.push_back(bytes[i][3:0]);
            frames.push_back(1'b1);
            frames.push_back(1'b1);
        end
        frames[5] = 1'b0;
        send_nibbles(nibbles, frames);
        read_register(REGISTER_LINK_ERRORS, data);
        check(data[15:0] >= errors + 1 && data[15:0] <= errors + 2,
              $sformatf("split packet: packet_error_count %0d, expected %0d or %0d", data[15:0], errors + 1,
                        errors + 2));
        errors = data[15:0];
        expect_register(REGISTER_BIN_SHIFT, 32'h0, "BIN_SHIFT after the bad packets");
        check_value(histogram_frames.size() + readback_frames.size(), 0, "frames sent for bad packets");

        // A good write still goes through, and LINK_ERRORS clears on any write
        write_register(REGISTER_BIN_SHIFT, 32'd7);
        expect_register(REGISTER_BIN_SHIFT, 32'd7, "BIN_SHIFT after a good write");
        write_register(REGISTER_LINK_ERRORS, 32'h0);
        expect_link_errors(0, 0, "LINK_ERRORS after a write");
    endtask

    // Write a partial or full line of one table
    task automatic write_line(int table_number, int c, int first, int last);
        for (int k = first; k <= last; k++)
            write_table(table_number, (table_number == TABLE_WALK) ? {c[2:0], k[4:0]} : {c[2:0], k[5:0]},
                        (table_number == TABLE_WALK) ? walk_table[{c[2:0], k[4:0]}] :
                        (table_number == TABLE_LEAD) ? lead_table[{c[2:0], k[5:0]}] : trail_table[{c[2:0], k[5:0]}]);
    endtask

    function automatic logic [31:0] expected_status_valid();
        logic [7:0] lead8;
        logic [7:0] trail8;
        for (int c = 0; c < CHANNELS; c++) begin
            lead8[c]  = lead_valid[c];
            trail8[c] = trail_valid[c];
        end
        return {walk_valid, trail8, lead8, 8'h00};
    endfunction

    task automatic expect_flags(logic [31:0] expected, string what);
        expect_register(REGISTER_FLAGS, expected, what);
        write_register(REGISTER_FLAGS, 32'h1F);
    endtask

    // Control: refusals, valid flags, frame abort and window rejects
    task automatic test_control();
        logic [31:0] data;
        logic [7:0]  status;
        longint      fired;
        nominal_tables();
        cfg.bin_shift = 11;

        // Frame start and calibration start refused without valid tables
        $display("[%0t] control: starts refused without tables", $time);
        send_frame_start();
        expect_register(REGISTER_STATUS, 32'h1, "STATUS after a refused frame start");
        expect_flags(32'h1 << FLAG_START_REFUSED, "FLAGS after a refused frame start");
        expect_register(REGISTER_FLAGS, 32'h0, "FLAGS after write 1 to clear");

        // Valid flags: gaps restart the count, index 0 restarts it at 1
        $display("[%0t] control: table valid flags", $time);
        write_line(TABLE_LEAD, 1, 0, 30);
        write_line(TABLE_LEAD, 1, 32, 63);
        expect_register(REGISTER_STATUS, 32'h1 | expected_status_valid(), "STATUS after a lead line with a gap");
        write_line(TABLE_LEAD, 1, 0, 10);
        write_line(TABLE_LEAD, 1, 0, 63);
        lead_valid[1] = 1'b1;
        expect_register(REGISTER_STATUS, 32'h1 | expected_status_valid(), "STATUS after a restarted lead line");
        write_line(TABLE_TRAIL, 1, 0, 62);
        write_line(TABLE_WALK, 1, 0, 31);
        walk_valid[1] = 1'b1;
        expect_register(REGISTER_STATUS, 32'h1 | expected_status_valid(), "STATUS with trail line 1 one short");
        write_line(TABLE_TRAIL, 1, 63, 63);
        trail_valid[1] = 1'b1;
        expect_register(REGISTER_STATUS, 32'h1 | expected_status_valid(), "STATUS with channel 1 complete");
        write_line(TABLE_LEAD, 1, 5, 5);
        expect_register(REGISTER_STATUS, 32'h1 | expected_status_valid(), "STATUS after a later write");

        // Frame on channel 1 with three shots, aborted after the second
        configure(8'h02, 3, 300);
        start_frame();
        $display("[%0t] control: accesses refused during a frame", $time);
        write_register(REGISTER_RANGE_CYCLES, 32'd50);
        expect_register(REGISTER_RANGE_CYCLES, 32'd300, "RANGE_CYCLES after a refused write");
        write_table(TABLE_LEAD, {3'd1, 6'd3}, 32'h7777);
        read_table(TABLE_TRAIL, {3'd1, 6'd3}, data, status);
        check_value(status, 1, "table read status during a frame");
        check_value(data, 0, "refused table read data");
        send_frame_start();
        write_register(REGISTER_CONTROL, 32'h1);
        expect_flags((32'h1 << FLAG_START_REFUSED) | (32'h1 << FLAG_REGISTER_REFUSED) | (32'h1 << FLAG_TABLE_REFUSED),
                     "FLAGS after refusals during a frame");

        // Leads before the first shot and between windows are rejected
        schedule_pulse(1, edge_time(edge_count + 40), 20000);
        wait_core_cycles(60);
        for (int s = 0; s < 2; s++) begin
            fire_shot(fired);
            for (int i = 0; i < 12; i++)
                pulse_in_cycle(1, fired + 10 + 20 * i, $urandom_range(2000, 60000));
            wait_until_edge(fired + 300 + 10);
            schedule_pulse(1, edge_time(fired + 330), 15000);
            wait_until_edge(fired + 360);
        end
        $display("[%0t] control: frame abort after two of three shots", $time);
        write_register(REGISTER_CONTROL, 32'h4);
        acceptance = ACCEPT_NONE;
        expect_histogram("aborted frame", 1'b1);
        wait_frame_done_low();
        expect_register(REGISTER_SHOT_COUNT, 32'd2, "SHOT_COUNT after the aborted frame");
        read_table(TABLE_LEAD, {3'd1, 6'd3}, data, status);
        check_value(data, lead_table[{3'd1, 6'd3}], "lead entry after a refused write");

        // Calibration of dark channel 1: refusals, then an abort
        $display("[%0t] control: accesses refused during a calibration", $time);
        write_register(REGISTER_CAL_CONTROL, 32'h0000_000A);
        write_register(REGISTER_CONTROL, 32'h1);
        expect_register(REGISTER_STATUS, 32'h4 | expected_status_valid(), "STATUS during a calibration");
        write_register(REGISTER_SHOTS_PER_FRAME, 32'd9);
        write_table(TABLE_WALK, {3'd1, 5'd3}, 32'h5555);
        read_table(TABLE_WALK, {3'd1, 5'd3}, data, status);
        check_value(status, 1, "table read status during a calibration");
        send_frame_start();
        write_register(REGISTER_CONTROL, 32'h4);
        expect_register(REGISTER_STATUS, 32'h4 | expected_status_valid(), "STATUS after a frame abort in calibration");
        write_register(REGISTER_CONTROL, 32'h2);
        wait_idle_state();
        expect_flags((32'h1 << FLAG_START_REFUSED) | (32'h1 << FLAG_REGISTER_REFUSED) | (32'h1 << FLAG_TABLE_REFUSED)
                     | (32'h1 << FLAG_CAL_ABORTED), "FLAGS after refusals and an abort in calibration");
        expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_000C, "CAL_INCOMPLETE after the abort");
        expect_register(REGISTER_SHOTS_PER_FRAME, 32'd3, "SHOTS_PER_FRAME after a refused write");
        expect_register(REGISTER_STATUS, 32'h1 | expected_status_valid(), "STATUS after the abort");
    endtask
    // Ambient hits for calibration: one pulse every 8 to 15 cycles
    task automatic ambient_hits(logic [7:0] channels, longint first_edge, int pulses_each);
        longint e;
        for (int c = 0; c < CHANNELS; c++) begin
            if (!channels[c])
                continue;
            e = first_edge;
            for (int i = 0; i < pulses_each; i++) begin
                pulse_in_cycle(c, e, $urandom_range(1200, 50000));
                e += 8 + $urandom_range(7);
            end
        end
    endtask

    // Build the model's tables of the lines that are done
    task automatic finish_calibration_model(logic [7:0] channels, output logic [15:0] built);
        logic [15:0] entries[64];
        int          limit = 1 << cal_log2_hits;
        built = 16'h0;
        for (int line = 0; line < LINES; line++) begin
            if (!channels[line / 2] || cal_total[line] < limit)
                continue;
            build_line_table(cal_counts[line], cal_log2_hits, cfg.period_ps, entries);
            for (int k = 0; k < 64; k++)
                if (line % 2 == 0)
                    lead_table[{line[3:1], k[5:0]}] = entries[k];
                else
                    trail_table[{line[3:1], k[5:0]}] = entries[k];
            if (line % 2 == 0)
                lead_valid[line / 2] = 1'b1;
            else
                trail_valid[line / 2] = 1'b1;
            built[line] = 1'b1;
        end
    endtask

    // Read back every entry of a line and compare it with the model
    task automatic check_line_table(int line);
        logic [31:0] data;
        logic [7:0]  status;
        int          wrong = 0;
        for (int k = 0; k < 64; k++) begin
            read_table(line % 2, {line[3:1], k[5:0]}, data, status);
            checks++;
            if (data !== {16'h0, (line % 2) ? trail_table[{line[3:1], k[5:0]}] : lead_table[{line[3:1], k[5:0]}]}) begin
                wrong++;
                if (wrong <= 8)
                    fail($sformatf("line %0d table entry %0d: expected %0d, chip gave %0d (code count %0d)", line, k,
                                   (line % 2) ? trail_table[{line[3:1], k[5:0]}] : lead_table[{line[3:1], k[5:0]}],
                                   data, cal_counts[line][k]));
            end
        end
        $display("[%0t] calibration: line %0d table read back, %0d entries differ", $time, line, wrong);
    endtask

    // Calibrate channels 0 and 1 with channel 1 dark
    task automatic calibrate(logic [7:0] lit, logic [7:0] channels, int log2_hits, int timeout_units);
        logic [31:0] status;
        write_register(REGISTER_CHANNEL_ENABLE, channels);
        write_register(REGISTER_CAL_CONTROL, {timeout_units[15:0], 12'h0, log2_hits[3:0]});
        write_register(REGISTER_LASER, 32'h0000_0400);
        enabled       = channels;
        cal_log2_hits = log2_hits;
        foreach (cal_total[line]) begin
            cal_total[line] = 0;
            foreach (cal_counts[line][k])
                cal_counts[line][k] = 0;
        end
        write_register(REGISTER_CONTROL, 32'h1);
        read_register(REGISTER_STATUS, status);
        check(status[STATUS_CALIBRATING] === 1'b1, $sformatf("calibration start not accepted, STATUS 0x%08h", status));
        acceptance = ACCEPT_CALIBRATION;
        clear_expected_counts();
        ambient_hits(lit, edge_count + 20, (1 << log2_hits) + 300);
    endtask

    task automatic test_calibration();
        logic [15:0] built;
        logic [31:0] data;
        longint      fired;
        nominal_tables();
        cfg.bin_shift = 11;

        // Calibrate with channel 1 dark: channel 0 is built, then a time-out
        $display("[%0t] calibration: channel 0 lit, channel 1 dark, time-out", $time);
        calibrate(8'h01, 8'h03, 10, 14);
        wait_until_edge(edge_count + 14 * 1024);
        wait_idle_state();
        acceptance = ACCEPT_NONE;
        finish_calibration_model(8'h03, built);
        check_value(built, 16'h0003, "lines built in the model");
        expect_flags(32'h1 << FLAG_CAL_TIMED_OUT, "FLAGS after the time-out");
        expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_000C, "CAL_INCOMPLETE after the time-out");
        expect_register(REGISTER_STATUS, 32'h1 | expected_status_valid(), "STATUS after the time-out");
        check_line_table(0);
        check_line_table(1);

        // Abort a calibration of the dark channel alone
        $display("[%0t] calibration: abort with channel 1 dark", $time);
        calibrate(8'h00, 8'h02, 10, 0);
        wait_core_cycles(500);
        write_register(REGISTER_CONTROL, 32'h2);
        wait_idle_state();
        acceptance = ACCEPT_NONE;
        expect_flags(32'h1 << FLAG_CAL_ABORTED, "FLAGS after the abort");
        expect_register(REGISTER_CAL_INCOMPLETE, 32'h0000_000C, "CAL_INCOMPLETE after the abort");

        // First frame after calibration: no calibration count in the banks
        $display("[%0t] calibration: first frame after calibration", $time);
        write_line(TABLE_WALK, 0, 0, 31);
        walk_valid[0] = 1'b1;
        configure(8'h01, 1, 400);
        start_frame();
        fire_shot(fired);
        for (int i = 0; i < 40; i++)
            pulse_in_cycle(0, fired + 5 + 9 * i, $urandom_range(2000, 40000));
        end_shots(fired);
        expect_histogram("first frame after calibration");
        wait_frame_done_low();
    endtask

    // Correction: random tables and settings, with the walk clamps
    task automatic correction_frame(string what, int shots);
        longint fired;
        configure(8'h0F, shots, 700);
        preload_tables(8'h0F);
        start_frame();
        for (int s = 0; s < shots; s++) begin
            fire_shot(fired);
            for (int c = 0; c < 4; c++)
                for (int i = (s > 0 && c == 3) ? 1 : 0; i < 25; i++)
                    pulse_in_cycle(c, fired + 4 + 24 * i + 3 * c, (i % 5 == 0) ? $urandom_range(1000, 3000) :
                                   (i % 5 == 1) ? $urandom_range(100000, 150000) : $urandom_range(1000, 60000));
            if (s < shots - 1) begin
                // Pulse whose trail comes after the next laser fire
                schedule_pulse(3, edge_time(fired + 690), 25 * core_period_ps);
                wait_until_edge(fired + 700);
            end
        end
        end_shots(fired);
        expect_histogram(what);
        wait_frame_done_low();
    endtask

    task automatic test_correction();
        for (int i = 0; i < 512; i++) begin
            lead_table[i]  = 16'($urandom_range(9000));
            trail_table[i] = 16'($urandom_range(9000));
        end
        for (int i = 0; i < 256; i++)
            walk_table[i] = {16'($signed($urandom_range(4000)) - 16'sd2000), 16'($signed($urandom_range(2000)) - 16'sd1000)};

        // Narrow bins, a walk base above the narrowest pulses, shift 9
        $display("[%0t] correction: frame 1", $time);
        cfg = '{period_ps: 8511, walk_base_ps: 2000, walk_shift: 9, laser_offset_ps: 1200, window_start_ps: 60000,
                bin_shift: 12};
        correction_frame("correction frame 1", 2);

        // Wide bins, a negative window start and laser offset, shift 11
        $display("[%0t] correction: frame 2", $time);
        cfg = '{period_ps: 8400, walk_base_ps: -3000, walk_shift: 11, laser_offset_ps: -7000, window_start_ps: -20000,
                bin_shift: 13};
        correction_frame("correction frame 2", 1);
    endtask
    // Two events of one channel whose increments land 1 or 2 cycles apart:
    // a pulse whose trail is seen deep in the line at edge e, then a short
    // pulse whose two fronts are both first seen at edge e + distance
    task automatic close_pair(int c, longint e, int distance);
        longint lead_time  = edge_time(e - 4) - 3000;
        longint trail_time = edge_time(e) - 41 * tap_fall - tap_fall / 2;
        schedule_pulse(c, lead_time, trail_time - lead_time);
        schedule_pulse(c, edge_time(e + distance) - 4000, 2500);
    endtask

    // Many increments of one bin: fronts a little more than a period apart,
    // so that each sample finds the newest front nearer the input
    task automatic flood(int c, longint first_edge, int cycles);
        longint t      = edge_time(first_edge);
        longint period = core_period_ps + 170;
        for (int i = 0; i < cycles; i++) begin
            schedule_pulse(c, t, period / 2);
            t += period;
        end
    endtask

    task automatic test_histogram();
        logic [15:0] built;
        longint      fired;
        longint      last_offset;

        // Calibrate channel 2 for the first frame after calibration
        $display("[%0t] histogram: calibrating channel 2", $time);
        nominal_tables();
        calibrate(8'h04, 8'h04, 10, 0);
        wait_until_edge(edge_count + 1500 * 12);
        wait_idle_state();
        acceptance = ACCEPT_NONE;
        finish_calibration_model(8'h04, built);
        check_value(built, 16'h0030, "lines built in the model");
        write_line(TABLE_WALK, 2, 0, 31);
        walk_valid[2] = 1'b1;

        // Same-bin increments 1 and 2 cycles apart, first frame after calibration
        $display("[%0t] histogram: same-bin increments 1 and 2 cycles apart", $time);
        cfg.bin_shift = 17;
        configure(8'h04, 1, 1200);
        start_frame();
        fire_shot(fired);
        for (int i = 0; i < 60; i++)
            close_pair(2, fired + 10 + 18 * i, 1 + i % 2);
        last_offset = 10 + 18 * 59;
        end_shots(fired);
        expect_histogram("same-bin increments, first frame after calibration");
        wait_frame_done_low();

        // The same bin at the end of one frame and the start of the next
        $display("[%0t] histogram: same bin across a frame boundary", $time);
        start_frame();
        fire_shot(fired);
        close_pair(2, fired + last_offset, 1);
        end_shots(fired);
        expect_histogram("same bin in the next frame");
        wait_frame_done_low();

        // Saturation at 65535: two shots of fronts almost a period apart
        $display("[%0t] histogram: saturating bin 0 of bank 2", $time);
        cfg.bin_shift       = 31;
        cfg.window_start_ps = -1000000;
        configure(8'h04, 2, 40000);
        start_frame();
        for (int s = 0; s < 2; s++) begin
            fire_shot(fired);
            flood(2, fired + 4, 35500);
            if (s == 0)
                wait_until_edge(fired + 40004);
        end
        end_shots(fired);
        check(expected_bins[2][0] == COUNT_LIMIT, $sformatf("bench: the flood gave the model only %0d counts",
                                                            expected_bins[2][0]));
        expect_histogram("saturated bin");
        wait_frame_done_low();
    endtask

    // Uplink: frame contents, readbacks behind a readout, and a corrupted copy
    task automatic test_uplink();
        longint      fired;
        uplink_frame frame;
        word_queue_t expected;
        word_queue_t copy;
        logic [31:0] data;
        int          indexes [2] = '{16'h0003, 16'h0170};
        logic [31:0] answers [3] = '{32'd500, CHIP_ID, 32'd2};

        // ID readback, word for word
        $display("[%0t] uplink: readback frames", $time);
        send_register_read(REGISTER_ID);
        receive_readback(frame);
        expected = readback_frame(8'd0, 8'd0, 16'd0, CHIP_ID);
        if (frame == null)
            fail("no readback of ID");
        else
            foreach (expected[i])
                check_value(frame.words[i], expected[i], $sformatf("ID readback word %0d", i));

        // Table readbacks, word for word
        nominal_tables();
        cfg.bin_shift = 12;
        configure(8'h21, 2, 500);
        preload_tables(8'h21);
        foreach (indexes[n]) begin
            int index = indexes[n];
            send_table_read(8'd1, index[15:0]);
            receive_readback(frame);
            expected = readback_frame(8'd2, 8'd0, index[15:0], {16'h0, trail_table[index[8:0]]});
            if (frame == null)
                fail("no readback of a trail entry");
            else
                foreach (expected[i])
                    check_value(frame.words[i], expected[i], $sformatf("trail 0x%03h readback word %0d", index, i));
        end

        // Two frames, the second with three register reads behind its readout
        for (int f = 0; f < 2; f++) begin
            $display("[%0t] uplink: histogram frame %0d", $time, f);
            start_frame();
            for (int s = 0; s < 2; s++) begin
                fire_shot(fired);
                for (int i = 0; i < 30; i++) begin
                    pulse_in_cycle(0, fired + 5 + 15 * i, $urandom_range(2000, 50000));
                    pulse_in_cycle(5, fired + 9 + 15 * i, $urandom_range(2000, 50000));
                end
                if (s == 0)
                    wait_until_edge(fired + 510);
            end
            end_shots(fired);
            if (f == 1) begin
                while (frame_done !== 1'b1)
                    @(posedge core_clk);
                send_register_read(REGISTER_RANGE_CYCLES);
                send_register_read(REGISTER_ID);
                send_register_read(REGISTER_SHOT_COUNT);
            end
            expect_histogram($sformatf("uplink frame %0d", f));
            wait_frame_done_low();
        end
        foreach (answers[i]) begin
            receive_readback(frame);
            if (frame == null)
                fail("a read sent during the readout was not answered");
            else
                check_value({frame.words[3], frame.words[4]}, answers[i],
                            $sformatf("read %0d sent during the readout", i));
        end
        expect_link_errors(0, 0, "after reads during a readout");

        // A corrupted copy of the last frame fails the receiver's check
        copy = last_histogram.words;
        check(frame_crc_good(copy), "received frame passes the CRC-32 check");
        copy[1000] = copy[1000] ^ 16'h0010;
        check(!frame_crc_good(copy), "frame with one bit flipped fails the CRC-32 check");
        copy[3000] = copy[3000] ^ 16'h8000;
        check(!frame_crc_good(copy), "frame with two bits flipped fails the CRC-32 check");
    endtask
    // Line stimulus on channel c from edge e: phases across the period,
    // fronts just after and before an edge, 1 ns and 3 ns pulses, pulses
    // that lie wholly inside the line, and the plan review's sequence
    task automatic line_stimulus(int c, longint e, output longint last_edge);
        int span = (tap_rise > 300) ? 16 : 12;
        int near [5] = '{1, 2, 5, 20, 90};
        for (int i = 0; i < 64; i++) begin
            schedule_pulse(c, edge_time(e) + (i * core_period_ps) / 64 + $urandom_range(3), $urandom_range(1500, 60000));
            e += span;
        end
        foreach (near[i]) begin
            schedule_pulse(c, edge_time(e) + near[i], 20000);
            e += span;
            schedule_pulse(c, edge_time(e) - near[i], 20000);
            e += span;
        end
        for (int i = 0; i < 24; i++) begin
            schedule_pulse(c, edge_time(e) + $urandom_range(core_period_ps - 1), (i % 2) ? 3000 : 1000);
            e += span;
        end
        for (int i = 0; i < 12; i++) begin
            schedule_pulse(c, edge_time(e) - 6000 - $urandom_range(2000), 2000 + $urandom_range(2000));
            e += span;
        end
        for (int i = 0; i < 6; i++) begin
            longint start = edge_time(e) + $urandom_range(core_period_ps - 1);
            schedule_pulse(c, start + 500, 65100);
            schedule_pulse(c, start + 68600, 2000);
            e += span + 12;
        end
        last_edge = e;
    endtask

    task automatic line_frame(string what);
        longint fired;
        longint last_0;
        longint last_7;
        configure(8'h81, 1, 3000);
        start_frame();
        fire_shot(fired);
        line_stimulus(0, fired + 6, last_0);
        line_stimulus(7, fired + 9, last_7);
        check(last_0 < fired + 2990 && last_7 < fired + 2990, "bench: line stimulus longer than the window");
        end_shots(fired);
        expect_histogram(what);
        wait_frame_done_low();
    endtask

    // Lines: fine codes at many phases, read through tables that give every
    // code a bin of its own (PERIOD_PS 0 removes the coarse time)
    task automatic test_line();
        foreach (lead_table[i]) lead_table[i] = 16'((i % 64) * 8);
        foreach (trail_table[i]) trail_table[i] = 16'h0;
        foreach (walk_table[i]) walk_table[i] = 32'h0;
        cfg = '{period_ps: 0, walk_base_ps: 0, walk_shift: 8, laser_offset_ps: 0, window_start_ps: -511, bin_shift: 0};
        $display("[%0t] line: lead codes, bin 511 - 8 x code", $time);
        preload_tables(8'h81);
        line_frame("lead codes");

        foreach (lead_table[i]) lead_table[i] = 16'h0;
        foreach (trail_table[i]) trail_table[i] = 16'((i % 64) * 4);
        foreach (walk_table[i]) walk_table[i] = (i % 32 == 0) ? 32'h0000_0200 : 32'h0;
        cfg = '{period_ps: 0, walk_base_ps: -255, walk_shift: 8, laser_offset_ps: 0, window_start_ps: -510,
                bin_shift: 0};
        $display("[%0t] line: trail codes, bin 8 x code", $time);
        preload_tables(8'h81);
        line_frame("trail codes");
    endtask

    // Resets: each domain alone, in mid-traffic, at the minimum length
    task automatic check_after_reset(string what);
        expect_register(REGISTER_ID, CHIP_ID, {what, ": ID"});
        expect_register(REGISTER_STATUS, 32'h1, {what, ": STATUS"});
        expect_register(REGISTER_RANGE_CYCLES, 32'd1000, {what, ": RANGE_CYCLES"});
        expect_register(REGISTER_BIN_SHIFT, 32'd0, {what, ": BIN_SHIFT"});
        expect_register(REGISTER_FLAGS, 32'd0, {what, ": FLAGS"});
        expect_link_errors(0, 0, what);
    endtask

    task automatic test_resets();
        longint fired;
        logic [31:0] data;
        nominal_tables();
        cfg.bin_shift = 12;

        // Reset in mid-traffic: a frame with hits and a packet on the downlink
        $display("[%0t] resets: both domains in mid-traffic", $time);
        configure(8'h01, 2, 400);
        preload_tables(8'h01);
        start_frame();
        fire_shot(fired);
        for (int i = 0; i < 40; i++)
            pulse_in_cycle(0, fired + 5 + 9 * i, $urandom_range(2000, 40000));
        wait_until_edge(fired + 150);
        fork
            write_register(REGISTER_BIN_SHIFT, 32'd9);
            begin
                #55ns;
                reset_chip(100, 1'b0);
            end
        join
        dl_frame = 1'b0;
        wait_idle_state();
        check_after_reset("after a reset in mid-traffic");

        // First frame after the reset starts at frame number 0 with clear banks
        configure(8'h01, 1, 400);
        preload_tables(8'h01);
        start_frame();
        fire_shot(fired);
        for (int i = 0; i < 20; i++)
            pulse_in_cycle(0, fired + 5 + 9 * i, $urandom_range(2000, 40000));
        end_shots(fired);
        expect_histogram("first frame after a reset in mid-traffic");
        wait_frame_done_low();

        // A packet 100 ns after the reset ends is received
        $display("[%0t] resets: access right after the minimum reset", $time);
        reset_chip(100, 1'b0);
        #100ns;
        write_register(REGISTER_RANGE_CYCLES, 32'd77);
        wait_idle_state();
        expect_register(REGISTER_RANGE_CYCLES, 32'd77, "write sent 100 ns after the reset");
        expect_link_errors(0, 0, "after the early write");

        // Core domain alone in reset: core_clk stopped, packets dropped uncounted
        $display("[%0t] resets: core domain alone in reset", $time);
        core_running = 1'b0;
        wait (core_clk === 1'b0);
        reset_chip(100, 1'b0);
        #200ns;
        write_register(REGISTER_BIN_SHIFT, 32'd5);
        send_register_read(REGISTER_ID);
        send_bytes('{8'h77});
        for (int i = 0; i < 6; i++)
            write_register(REGISTER_RANGE_CYCLES, 32'd200 + i);
        check(laser_fire === 1'b0 && laser_en === 1'b0 && frame_done === 1'b0,
              "laser_fire, laser_en and frame_done low with the core in reset");
        check(ul_frame === 1'b0, "ul_frame low with the core in reset");
        #1us;
        check_value(readback_frames.size(), 0, "readbacks sent with the core in reset");
        core_running = 1'b1;
        wait_idle_state();
        check_after_reset("after packets sent with the core in reset");

        // Link domain alone in reset: dl_clk stopped, the core runs on
        $display("[%0t] resets: link domain alone in reset", $time);
        link_running = 1'b0;
        wait (dl_clk === 1'b0);
        reset_chip(100, 1'b0);
        wait_core_cycles(1200);
        check(ul_frame === 1'b0 && ul_clk === 1'b0, "uplink idle with the link domain in reset");
        check(laser_fire === 1'b0 && frame_done === 1'b0, "core outputs low with the link domain in reset");
        #($urandom_range(1, 19999) * 1ps);
        link_running = 1'b1;
        #100ns;
        check_after_reset("after the link domain started late");

        // Minimum reset with both clocks running, from a busy link
        $display("[%0t] resets: minimum reset together", $time);
        fork
            for (int i = 0; i < 4; i++)
                write_register(REGISTER_WINDOW_START_PS, 32'd1000 + i);
            begin
                #($urandom_range(10, 300) * 1ns);
                reset_chip(100, 1'b0);
            end
        join
        dl_frame = 1'b0;
        wait_idle_state();
        check_after_reset("after a minimum reset during writes");
    endtask

    // Crossing: a reset at every 10 ns of a downlink packet and of a readback
    task automatic test_crossing();
        uplink_frame frame;
        word_queue_t expected;
        int          offset_ns;
        expected = readback_frame(8'd0, 8'd0, 16'd0, CHIP_ID);
        for (int step = 0; step < 32; step++) begin
            offset_ns = 10 * step;
            $display("[%0t] crossing: reset %0d ns into a register write", $time, offset_ns);
            fork
                write_register(REGISTER_BIN_SHIFT, 32'd9);
                begin
                    wait (dl_frame === 1'b1);
                    #(offset_ns * 1ns);
                    reset_chip(100, 1'b0);
                end
            join
            dl_frame = 1'b0;
            wait_idle_state();
            expect_register(REGISTER_BIN_SHIFT, 32'd0, $sformatf("BIN_SHIFT after a reset %0d ns into its write",
                                                                 offset_ns));
            expect_link_errors(0, 0, $sformatf("after a reset %0d ns into a write", offset_ns));
        end
        for (int step = 0; step < 32; step++) begin
            offset_ns = 10 * step;
            $display("[%0t] crossing: reset %0d ns after a register read", $time, offset_ns);
            send_register_read(REGISTER_ID);
            #(offset_ns * 1ns);
            reset_chip(100, 1'b0);
            wait_idle_state();
            readback_frames.delete();
            send_register_read(REGISTER_ID);
            receive_readback(frame);
            if (frame == null)
                fail($sformatf("no readback after a reset %0d ns after a read", offset_ns));
            else
                foreach (expected[i])
                    check_value(frame.words[i], expected[i], $sformatf("first readback after a reset %0d ns after a read, word %0d", offset_ns, i));
            check_value(readback_frames.size(), 0, "extra readback frames");
        end
    endtask

    // Start, then run the test named by +test. Each test has a process of
    // its own, which keeps every compiled process small.
    string test_name;
    bit    bench_ready = 1'b0;

    initial begin
        start_bench();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        fork
            watchdog();
        join_none
        $display("[%0t] test %s, seed %0d, core period %0d ps, tap %0d/%0d ps", $time, test_name, seed,
                 core_period_ps, tap_rise, tap_fall);
        if (!(test_name inside {"workload", "burst", "calibration", "link", "resets", "crossing", "line_fast",
                                "line_slow", "correction", "histogram", "uplink", "control"})) begin
            fail($sformatf("unknown test %s", test_name));
            finish_bench();
        end
        bench_ready = 1'b1;
    end

    initial begin wait (bench_ready); if (test_name == "workload") begin test_workload(); finish_bench(); end end
    initial begin wait (bench_ready); if (test_name == "burst") begin test_burst(); finish_bench(); end end
    initial begin wait (bench_ready); if (test_name == "calibration") begin test_calibration(); finish_bench(); end end
    initial begin wait (bench_ready); if (test_name == "link") begin test_link(); finish_bench(); end end
    initial begin wait (bench_ready); if (test_name == "resets") begin test_resets(); finish_bench(); end end
    initial begin wait (bench_ready); if (test_name == "crossing") begin test_crossing(); finish_bench(); end end
    initial begin wait (bench_ready); if (test_name inside {"line_fast", "line_slow"}) begin test_line(); finish_bench(); end end
    initial begin wait (bench_ready); if (test_name == "correction") begin test_correction(); finish_bench(); end end
    initial begin wait (bench_ready); if (test_name == "histogram") begin test_histogram(); finish_bench(); end end
    initial begin wait (bench_ready); if (test_name == "uplink") begin test_uplink(); finish_bench(); end end
    initial begin wait (bench_ready); if (test_name == "control") begin test_control(); finish_bench(); end end
endmodule
