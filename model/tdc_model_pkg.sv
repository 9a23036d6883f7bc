// Wisenta-TDC reference model
package tdc_model_pkg;
    localparam int CHANNELS        = 8;
    localparam int TAPS            = 64;
    localparam int BINS            = 512;
    localparam int LINES           = 16;
    localparam int COUNTERS        = 5;
    localparam int HISTOGRAM_WORDS = 4 + CHANNELS * BINS + CHANNELS * COUNTERS + 2;
    localparam int READBACK_WORDS  = 7;
    localparam int COUNT_LIMIT     = 65535;

    localparam logic [15:0] HISTOGRAM_HEADER = 16'hA501;
    localparam logic [15:0] READBACK_HEADER  = 16'hA502;
    localparam logic [31:0] CHIP_ID          = 32'h54444301;

    // Commands and tables
    localparam logic [7:0] COMMAND_REGISTER_WRITE = 8'h01;
    localparam logic [7:0] COMMAND_REGISTER_READ  = 8'h02;
    localparam logic [7:0] COMMAND_TABLE_WRITE    = 8'h03;
    localparam logic [7:0] COMMAND_TABLE_READ     = 8'h04;
    localparam logic [7:0] COMMAND_FRAME_START    = 8'h05;
    localparam int         TABLE_LEAD             = 0;
    localparam int         TABLE_TRAIL            = 1;
    localparam int         TABLE_WALK             = 2;

    // Register addresses
    localparam logic [7:0] REGISTER_ID              = 8'h00;
    localparam logic [7:0] REGISTER_CONTROL         = 8'h01;
    localparam logic [7:0] REGISTER_STATUS          = 8'h02;
    localparam logic [7:0] REGISTER_FLAGS           = 8'h03;
    localparam logic [7:0] REGISTER_CAL_INCOMPLETE  = 8'h04;
    localparam logic [7:0] REGISTER_CHANNEL_ENABLE  = 8'h05;
    localparam logic [7:0] REGISTER_LASER           = 8'h06;
    localparam logic [7:0] REGISTER_SHOTS_PER_FRAME = 8'h07;
    localparam logic [7:0] REGISTER_RANGE_CYCLES    = 8'h08;
    localparam logic [7:0] REGISTER_PERIOD_PS       = 8'h09;
    localparam logic [7:0] REGISTER_LASER_OFFSET_PS = 8'h0A;
    localparam logic [7:0] REGISTER_WINDOW_START_PS = 8'h0B;
    localparam logic [7:0] REGISTER_BIN_SHIFT       = 8'h0C;
    localparam logic [7:0] REGISTER_WALK_BASE_PS    = 8'h0D;
    localparam logic [7:0] REGISTER_WALK_SHIFT      = 8'h0E;
    localparam logic [7:0] REGISTER_CAL_CONTROL     = 8'h0F;
    localparam logic [7:0] REGISTER_SHOT_COUNT      = 8'h10;
    localparam logic [7:0] REGISTER_LINK_ERRORS     = 8'h11;

    // STATUS and FLAGS bits
    localparam int STATUS_BANKS_CLEAR   = 0;
    localparam int STATUS_FRAME_ACTIVE  = 1;
    localparam int STATUS_CALIBRATING   = 2;
    localparam int STATUS_READOUT       = 3;
    localparam int STATUS_CLEARING      = 4;
    localparam int FLAG_START_REFUSED    = 0;
    localparam int FLAG_REGISTER_REFUSED = 1;
    localparam int FLAG_TABLE_REFUSED    = 2;
    localparam int FLAG_CAL_TIMED_OUT    = 3;
    localparam int FLAG_CAL_ABORTED      = 4;

    typedef logic [7:0]  byte_queue_t[$];
    typedef logic [15:0] word_queue_t[$];

    typedef struct packed {
        logic [15:0] lead_coarse;
        logic [5:0]  lead_fine;
        logic [5:0]  trail_fine;
        logic [9:0]  width_cycles;
    } event_t;

    // Correction registers
    typedef struct {
        int unsigned period_ps;
        int          walk_base_ps;
        int unsigned walk_shift;
        int          laser_offset_ps;
        int          window_start_ps;
        int unsigned bin_shift;
    } correction_config_t;

    // Counter words of a channel in the histogram frame
    typedef struct {
        int unsigned overflow;
        int unsigned lead_drop;
        int unsigned orphan_trail;
        int unsigned out_of_range;
        int unsigned window_reject;
    } channel_counters_t;

    function automatic int unsigned saturating_increment(int unsigned count);
        return (count >= COUNT_LIMIT) ? COUNT_LIMIT : count + 1;
    endfunction

    // Front decode of one resample word; -1 when no front is marked
    function automatic int decode_front(logic [63:0] sample, bit trail);
        logic [64:0] s;
        s = {trail, sample};
        for (int p = 0; p <= 62; p++) begin
            if (!trail && s[p] && !s[p+1] && !s[p+2])
                return p;
            if (trail && !s[p] && s[p+1] && s[p+2])
                return p;
        end
        return -1;
    endfunction

    // Report rule across consecutive samples of one line
    class line_decoder;
        bit trail;
        bit previous_valid;
        int previous_position;

        function new(bit trail_line);
            trail             = trail_line;
            previous_valid    = 1'b0;
            previous_position = 0;
        endfunction

        function void clear();
            previous_valid = 1'b0;
        endfunction

        // Returns the reported code, or -1
        function int step(logic [63:0] sample);
            int position = decode_front(sample, trail);
            int report   = -1;
            if (position >= 0 && (!previous_valid || previous_position > position))
                report = position;
            previous_valid    = position >= 0;
            previous_position = (position >= 0) ? position : 0;
            return report;
        endfunction
    endclass

    // Pairing of fronts into events for one channel
    class frontend_model;
        bit          open;
        logic [15:0] lead_stamp;
        logic [5:0]  lead_fine;
        logic [15:0] lead_coarse;
        int unsigned lead_drop;
        int unsigned orphan_trail;
        int unsigned window_reject;
        event_t      pushed[$];

        function new();
            clear_counters();
            open = 1'b0;
        endfunction

        function void clear_counters();
            lead_drop     = 0;
            orphan_trail  = 0;
            window_reject = 0;
        endfunction

        function void take_lead(int code, logic [15:0] stamp, bit in_window, bit calibrating, logic [15:0] fire_stamp);
            if (!calibrating && !in_window) begin
                window_reject = saturating_increment(window_reject);
                return;
            end
            if (open)
                lead_drop = saturating_increment(lead_drop);
            open        = 1'b1;
            lead_stamp  = stamp;
            lead_fine   = code[5:0];
            lead_coarse = stamp - fire_stamp;
        endfunction

        function void take_trail(int code, logic [15:0] stamp);
            event_t      closed;
            logic [15:0] width;
            if (!open) begin
                orphan_trail = saturating_increment(orphan_trail);
                return;
            end
            width               = stamp - lead_stamp;
            closed.lead_coarse  = lead_coarse;
            closed.lead_fine    = lead_fine;
            closed.trail_fine   = code[5:0];
            closed.width_cycles = (width > 1023) ? 10'd1023 : width[9:0];
            pushed.push_back(closed);
            open = 1'b0;
        endfunction

        // One sampling edge: reported codes (-1 for none) and the acceptance state
        function void step(int lead_code, int trail_code, logic [15:0] stamp, bit accepting, bit in_window,
                           bit calibrating, logic [15:0] fire_stamp);
            if (!accepting) begin
                open = 1'b0;
                return;
            end
            if (lead_code >= 0 && trail_code >= 0) begin
                if (trail_code > lead_code) begin
                    take_trail(trail_code, stamp);
                    take_lead(lead_code, stamp, in_window, calibrating, fire_stamp);
                end else begin
                    take_lead(lead_code, stamp, in_window, calibrating, fire_stamp);
                    take_trail(trail_code, stamp);
                end
            end else if (lead_code >= 0)
                take_lead(lead_code, stamp, in_window, calibrating, fire_stamp);
            else if (trail_code >= 0)
                take_trail(trail_code, stamp);
        endfunction
    endclass

    // Corrected histogram bin of one event, or -1 when out of range
    function automatic int correct_event(event_t ev, int channel, const ref logic [15:0] lead_table[512],
                                         const ref logic [15:0] trail_table[512],
                                         const ref logic [31:0] walk_table[256], input correction_config_t cfg);
        longint lead_t;
        longint trail_t;
        longint lead_ps;
        longint tot_ps;
        longint d;
        longint quotient;
        longint fraction;
        int     walk_bin;
        logic [31:0] walk_entry;
        longint offset;
        longint slope;
        longint correction;
        longint arrival;
        longint relative;
        lead_t  = lead_table[{channel[2:0], ev.lead_fine}];
        trail_t = trail_table[{channel[2:0], ev.trail_fine}];
        lead_ps = longint'(ev.lead_coarse) * cfg.period_ps - lead_t;
        tot_ps  = longint'(ev.width_cycles) * cfg.period_ps + lead_t - trail_t;

        // Clamp the width bin below walk_base and above bin 31
        d = tot_ps - cfg.walk_base_ps;
        if (d < 0) begin
            walk_bin = 0;
            fraction = 0;
        end else begin
            quotient = d >> cfg.walk_shift;
            fraction = ((d << 8) >> cfg.walk_shift) & 255;
            if (quotient > 31) begin
                walk_bin = 31;
                fraction = 255;
            end else
                walk_bin = int'(quotient);
        end

        walk_entry = walk_table[{channel[2:0], walk_bin[4:0]}];
        offset     = longint'($signed(walk_entry[31:16]));
        slope      = longint'($signed(walk_entry[15:0]));
        correction = offset + ((slope * fraction) >>> 8);
        arrival    = lead_ps - correction - cfg.laser_offset_ps;
        relative   = arrival - cfg.window_start_ps;
        if (relative < 0 || (relative >>> cfg.bin_shift) > 511)
            return -1;
        return int'(relative >>> cfg.bin_shift);
    endfunction

    // Code-density table of one line from its 64 counts
    function automatic void build_line_table(const ref int unsigned counts[64], input int log2_hits,
                                             input int unsigned period_ps, output logic [15:0] entries[64]);
        longint cumulative = 0;
        int     n          = (log2_hits < 10) ? 10 : (log2_hits > 15) ? 15 : log2_hits;
        for (int k = 0; k < 64; k++) begin
            entries[k] = 16'((longint'(period_ps) * (2 * cumulative + counts[k])) >> (n + 1));
            cumulative += counts[k];
        end
    endfunction

    function automatic logic [7:0] crc8(const ref byte_queue_t bytes);
        logic [7:0] crc = 8'h00;
        foreach (bytes[i]) begin
            crc = crc ^ bytes[i];
            repeat (8)
                crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
        end
        return crc;
    endfunction

    // CRC-32 over 16-bit words, bit 15 first
    function automatic logic [31:0] crc32_words(const ref word_queue_t words, input int count);
        logic [31:0] crc = 32'hFFFFFFFF;
        logic        top;
        for (int i = 0; i < count; i++)
            for (int b = 15; b >= 0; b--) begin
                top = crc[31] ^ words[i][b];
                crc = crc << 1;
                if (top)
                    crc = crc ^ 32'h04C11DB7;
            end
        return crc ^ 32'hFFFFFFFF;
    endfunction

    // CRC-32 over bytes, bit 7 first
    function automatic logic [31:0] crc32_bytes(const ref byte_queue_t bytes);
        logic [31:0] crc = 32'hFFFFFFFF;
        logic        top;
        foreach (bytes[i])
            for (int b = 7; b >= 0; b--) begin
                top = crc[31] ^ bytes[i][b];
                crc = crc << 1;
                if (top)
                    crc = crc ^ 32'h04C11DB7;
            end
        return crc ^ 32'hFFFFFFFF;
    endfunction

    // A frame's words are good when its last two words are the CRC of the rest
    function automatic bit frame_crc_good(const ref word_queue_t words);
        logic [31:0] crc;
        if (words.size() < 3)
            return 1'b0;
        crc = crc32_words(words, words.size() - 2);
        return words[words.size() - 2] == crc[31:16] && words[words.size() - 1] == crc[15:0];
    endfunction

    function automatic void append_crc8(ref byte_queue_t bytes);
        bytes.push_back(crc8(bytes));
    endfunction

    function automatic void append_crc32(ref word_queue_t words);
        logic [31:0] crc = crc32_words(words, words.size());
        words.push_back(crc[31:16]);
        words.push_back(crc[15:0]);
    endfunction

    // Downlink packets
    function automatic byte_queue_t register_write_packet(logic [7:0] address, logic [31:0] data);
        byte_queue_t bytes;
        bytes = '{COMMAND_REGISTER_WRITE, address, data[31:24], data[23:16], data[15:8], data[7:0]};
        append_crc8(bytes);
        return bytes;
    endfunction

    function automatic byte_queue_t register_read_packet(logic [7:0] address);
        byte_queue_t bytes;
        bytes = '{COMMAND_REGISTER_READ, address};
        append_crc8(bytes);
        return bytes;
    endfunction

    function automatic byte_queue_t table_write_packet(logic [7:0] table_number, logic [15:0] index, logic [31:0] data);
        byte_queue_t bytes;
        bytes = '{COMMAND_TABLE_WRITE, table_number, index[15:8], index[7:0], data[31:24], data[23:16], data[15:8],
                  data[7:0]};
        append_crc8(bytes);
        return bytes;
    endfunction

    function automatic byte_queue_t table_read_packet(logic [7:0] table_number, logic [15:0] index);
        byte_queue_t bytes;
        bytes = '{COMMAND_TABLE_READ, table_number, index[15:8], index[7:0]};
        append_crc8(bytes);
        return bytes;
    endfunction

    function automatic byte_queue_t frame_start_packet();
        byte_queue_t bytes;
        bytes = '{COMMAND_FRAME_START};
        append_crc8(bytes);
        return bytes;
    endfunction

    // Uplink frames
    function automatic word_queue_t readback_frame(logic [7:0] source, logic [7:0] status, logic [15:0] address,
                                                   logic [31:0] data);
        word_queue_t words;
        words = '{READBACK_HEADER, {source, status}, address, data[31:16], data[15:0]};
        append_crc32(words);
        return words;
    endfunction

    function automatic word_queue_t histogram_frame(logic [15:0] frame_number, logic [15:0] shots, bit aborted,
                                                    const ref int unsigned counts[CHANNELS][BINS],
                                                    const ref channel_counters_t counters[CHANNELS]);
        word_queue_t words;
        words.push_back(HISTOGRAM_HEADER);
        words.push_back(frame_number);
        words.push_back(shots);
        words.push_back({15'd0, aborted});
        for (int c = 0; c < CHANNELS; c++)
            for (int b = 0; b < BINS; b++)
                words.push_back(counts[c][b][15:0]);
        for (int c = 0; c < CHANNELS; c++) begin
            words.push_back(counters[c].overflow[15:0]);
            words.push_back(counters[c].lead_drop[15:0]);
            words.push_back(counters[c].orphan_trail[15:0]);
            words.push_back(counters[c].out_of_range[15:0]);
            words.push_back(counters[c].window_reject[15:0]);
        end
        append_crc32(words);
        return words;
    endfunction

    // Name of a histogram frame word, for reports
    function automatic string histogram_word_name(int index);
        string names[COUNTERS] = '{"overflow_count", "lead_drop_count", "orphan_trail_count", "out_of_range_count",
                                   "window_reject_count"};
        if (index < 4)
            return $sformatf("header word %0d", index);
        if (index < 4 + CHANNELS * BINS)
            return $sformatf("bank %0d bin %0d", (index - 4) / BINS, (index - 4) % BINS);
        if (index < HISTOGRAM_WORDS - 2)
            return $sformatf("channel %0d %s", (index - 4 - CHANNELS * BINS) / COUNTERS,
                             names[(index - 4 - CHANNELS * BINS) % COUNTERS]);
        return $sformatf("CRC word %0d", index - (HISTOGRAM_WORDS - 2));
    endfunction
endpackage
