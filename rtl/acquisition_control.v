// Acquisition and readout control

module acquisition_control #(
    parameter EVENT_FIFO_DEPTH = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         shot_sync,

    // Configuration
    input  wire [7:0]   channel_enable,
    input  wire         laser_enable,
    input  wire [7:0]   fire_cycles,
    input  wire [15:0]  shots_per_frame,
    input  wire [15:0]  range_cycles,
    input  wire [7:0]   lead_valid,
    input  wire [7:0]   trail_valid,
    input  wire [7:0]   walk_valid,

    // Requests
    input  wire         frame_start,
    input  wire         calibration_start,
    input  wire         frame_abort,
    output reg          start_refused,

    // Calibration engine
    output reg          calibration_go,
    input  wire         calibration_accepting,
    input  wire         calibration_finished,

    // Channels with an open event
    input  wire [7:0]   event_open,

    // Channel timing, aligned to the sampling edge of the fronts now reported
    output reg  [15:0]  stamp,
    output reg  [7:0]   accept,
    output reg          closing,
    output reg          window_open,
    output reg  [15:0]  fire_stamp,
    output reg          clear_counters,
    output wire         grant_enable,

    // Modes
    output wire         idle,
    output wire         running,
    output wire         readout,
    output wire         calibrating,
    output wire         clearing,
    output wire         frame_active,

    // Pads
    output wire         laser_fire,
    output wire         laser_en,
    output reg          frame_done,

    // Bank side ports
    output wire [7:0]   side_request,
    output wire [8:0]   side_bin,
    input  wire [7:0]   side_grant,
    input  wire [127:0] side_data,
    output reg          clear_pending,

    // Frame trailer counters
    input  wire [127:0] overflow_count,
    input  wire [127:0] lead_drop_count,
    input  wire [127:0] orphan_trail_count,
    input  wire [127:0] out_of_range_count,
    input  wire [127:0] window_reject_count,

    // Histogram frame words
    output wire         word_valid,
    input  wire         word_ready,
    output wire [15:0]  word_data,
    output wire         word_last,

    // Shot counters
    output wire [15:0]  shots_taken,
    output reg  [15:0]  shot_ignored_count
);

    // Drain long enough for full FIFOs at one event every other cycle
    localparam integer DRAIN_CYCLES = 16 * EVENT_FIFO_DEPTH + 64;
    localparam [15:0]  CLOSING_CYCLES = 16'd1024;
    localparam [7:0]   DRAIN_LAST = DRAIN_CYCLES[7:0] - 8'd1;
    localparam [7:0]   SETTLE_LAST = 8'd3;

    localparam [2:0] STATE_SWEEP = 3'd0;
    localparam [2:0] STATE_SETTLE = 3'd1;
    localparam [2:0] STATE_IDLE = 3'd2;
    localparam [2:0] STATE_RUN = 3'd3;
    localparam [2:0] STATE_DRAIN = 3'd4;
    localparam [2:0] STATE_READOUT = 3'd5;
    localparam [2:0] STATE_CALIBRATE = 3'd6;

    localparam [1:0] PART_HEADER = 2'd0;
    localparam [1:0] PART_BANKS = 2'd1;
    localparam [1:0] PART_TRAILER = 2'd2;
    localparam [1:0] PART_END = 2'd3;

    localparam [15:0] HISTOGRAM_TYPE = 16'hA501;
    localparam [15:0] COUNT_MAX = 16'hFFFF;

    genvar entry;

    reg [2:0]  state;
    reg [7:0]  wait_count;
    reg [8:0]  sweep_bin;
    reg [8:0]  sweep_last;
    reg        frame_aborted;
    reg [15:0] frame_number;

    assign idle = state == STATE_IDLE;
    assign running = (state == STATE_RUN) | (state == STATE_DRAIN);
    assign readout = state == STATE_READOUT;
    assign calibrating = state == STATE_CALIBRATE;
    assign clearing = (state == STATE_SWEEP) | (state == STATE_SETTLE);
    assign frame_active = running | readout;

    // Open the clock gates in reset, so that gated registers take their reset values at the clock
    // edges also where the reset starts low and no reset edge reaches them
    wire in_reset = ~rst_n;

    // Count cycles from reset
    reg [15:0] cycle_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    // Synchronize the shot input and find its rising edges
    wire shot_synced;
    reg  shot_previous;

    synchronizer #(
        .WIDTH (1)
    ) u_shot_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (shot_sync),
        .q     (shot_synced)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_previous <= 1'b0;
        end else begin
            shot_previous <= shot_synced;
        end
    end

    // Decide on each shot
    reg [15:0] window_remaining;
    reg [15:0] fire_count;
    reg [7:0]  laser_remaining;
    reg        laser_active;
    reg [15:0] fire_stamp_now;

    // Drop an edge in the cycle in which an abort ends the shots phase, so that no window outlives the frame
    wire shot_rise = shot_synced & ~shot_previous & ~frame_abort;
    wire window_active = window_remaining != 16'd0;
    wire shots_left = fire_count < shots_per_frame;
    wire fire = (state == STATE_RUN) & shot_rise & ~window_active & shots_left;
    wire shot_ignored = (state == STATE_RUN) & shot_rise & window_active;
    wire frame_complete = (state == STATE_RUN) & ~window_active & ~shots_left;
    wire frame_stop = (state == STATE_RUN) & (frame_complete | frame_abort);

    // Wait after the last window for the trails of open events, for at most 1024 cycles, since widths
    // saturate at 1023 cycles. The window counter times the wait, and an abort waits for no event.
    wire closing_now = (state == STATE_DRAIN) & window_active;
    wire events_open = closing_now & (|event_open);
    wire drain_end = (state == STATE_DRAIN) & ~events_open & (wait_count == 8'd0);

    // Require every table of every enabled channel
    wire tables_ready = &(~channel_enable | (lead_valid & trail_valid & walk_valid));
    wire frame_begin = idle & frame_start & tables_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_remaining <= 16'd0;
        end else if (fire) begin
            window_remaining <= range_cycles;
        end else if (frame_stop) begin
            window_remaining <= frame_complete ? CLOSING_CYCLES : 16'd0;
        end else if (drain_end) begin
            window_remaining <= 16'd0;
        end else if (window_active) begin
            window_remaining <= window_remaining - 16'd1;
        end
    end

    // Record the counter value that the fire edge loads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fire_stamp_now <= 16'd0;
        end else if (fire) begin
            fire_stamp_now <= cycle_count + 16'd1;
        end
    end

    // Count shots taken and shots ignored
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fire_count <= 16'd0;
            shot_ignored_count <= 16'd0;
        end else if (frame_begin) begin
            fire_count <= 16'd0;
            shot_ignored_count <= 16'd0;
        end else begin
            if (fire) begin
                fire_count <= fire_count + 16'd1;
            end
            if (shot_ignored && shot_ignored_count != COUNT_MAX) begin
                shot_ignored_count <= shot_ignored_count + 16'd1;
            end
        end
    end

    assign shots_taken = fire_count;

    // Drive the laser for fire_cycles cycles; zero counts as one
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            laser_active <= 1'b0;
            laser_remaining <= 8'd0;
        end else if (fire) begin
            laser_active <= laser_enable;
            laser_remaining <= (fire_cycles == 8'd0) ? 8'd0 : fire_cycles - 8'd1;
        end else if (laser_remaining != 8'd0) begin
            laser_remaining <= laser_remaining - 8'd1;
        end else begin
            laser_active <= 1'b0;
        end
    end

    assign laser_fire = laser_active & ~test_mode;
    assign laser_en = laser_enable & ~test_mode;

    // Delay the acquisition state by the two cycles from the sampling edge to the report
    wire [7:0] accept_now = ((state == STATE_RUN) | calibration_accepting) ? channel_enable : 8'd0;
    wire       window_now = (state == STATE_RUN) & window_active;
    reg  [7:0] accept_delayed;
    reg        closing_delayed;
    reg        window_delayed;
    reg [15:0] fire_stamp_delayed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_delayed <= 8'd0;
            closing_delayed <= 1'b0;
            window_delayed <= 1'b0;
            fire_stamp_delayed <= 16'd0;
            accept <= 8'd0;
            closing <= 1'b0;
            window_open <= 1'b0;
            fire_stamp <= 16'd0;
            stamp <= 16'd0;
        end else begin
            accept_delayed <= accept_now;
            closing_delayed <= closing_now;
            window_delayed <= window_now;
            fire_stamp_delayed <= fire_stamp_now;
            accept <= accept_delayed;
            closing <= closing_delayed;
            window_open <= window_delayed;
            fire_stamp <= fire_stamp_delayed;
            stamp <= cycle_count - 16'd1;
        end
    end

    // Grant every other cycle in calibration, since each event makes two increments
    reg grant_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_phase <= 1'b0;
        end else begin
            grant_phase <= ~grant_phase;
        end
    end

    assign grant_enable = ~calibrating | grant_phase;

    // Track the readout position and the words in flight
    reg  [1:0]  readout_part;
    reg  [11:0] readout_index;
    reg  [2:0]  queue_fill;
    reg         issue_valid;
    reg         issue_last;
    reg         issue_bank;
    reg  [2:0]  issue_bank_index;
    reg  [15:0] issue_word;
    reg         carry_valid;
    reg         carry_last;
    reg         carry_bank;
    reg  [2:0]  carry_bank_index;
    reg  [15:0] carry_word;

    wire [2:0]  readout_bank = readout_index[11:9];
    wire        queue_room = ({1'b0, queue_fill} + {3'd0, issue_valid} + {3'd0, carry_valid}) < 4'd4;
    wire        readout_want = readout & (readout_part != PART_END) & queue_room;
    wire        readout_issue = readout_want & ((readout_part != PART_BANKS) | side_grant[readout_bank]);
    wire        trailer_item_last = readout_index[2:0] == 3'd4;
    wire        readout_final = (readout_part == PART_TRAILER) & (readout_index[5:3] == 3'd7) & trailer_item_last;

    // Request side reads for the sweep (all banks) or the readout (one bank)
    wire        sweeping = state == STATE_SWEEP;
    wire [7:0]  readout_request = (readout_want & (readout_part == PART_BANKS)) ? 8'd1 << readout_bank : 8'd0;

    assign side_request = sweeping ? 8'hFF : readout_request;
    assign side_bin = sweeping ? sweep_bin : readout_index[8:0];

    // Form header and trailer words
    reg  [15:0] header_word;
    reg  [15:0] trailer_word;

    always @(*) begin
        case (readout_index[1:0])
            2'd0: header_word = HISTOGRAM_TYPE;
            2'd1: header_word = frame_number;
            2'd2: header_word = fire_count;
            default: header_word = {15'd0, frame_aborted};
        endcase
    end

    // Trailer index: channel in bits 5:3, counter 0..4 in bits 2:0
    always @(*) begin
        case (readout_index[2:0])
            3'd0: trailer_word = overflow_count[{readout_index[5:3], 4'd0} +: 16];
            3'd1: trailer_word = lead_drop_count[{readout_index[5:3], 4'd0} +: 16];
            3'd2: trailer_word = orphan_trail_count[{readout_index[5:3], 4'd0} +: 16];
            3'd3: trailer_word = out_of_range_count[{readout_index[5:3], 4'd0} +: 16];
            default: trailer_word = window_reject_count[{readout_index[5:3], 4'd0} +: 16];
        endcase
    end

    // Walk the frame: header, banks 0..7 bins 0..511, trailer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_part <= PART_HEADER;
            readout_index <= 12'd0;
        end else if (!readout) begin
            readout_part <= PART_HEADER;
            readout_index <= 12'd0;
        end else if (readout_issue) begin
            if (readout_part == PART_HEADER && readout_index[1:0] == 2'd3) begin
                readout_part <= PART_BANKS;
                readout_index <= 12'd0;
            end else if (readout_part == PART_BANKS && readout_index == 12'hFFF) begin
                readout_part <= PART_TRAILER;
                readout_index <= 12'd0;
            end else if (readout_final) begin
                readout_part <= PART_END;
            end else if (readout_part == PART_TRAILER && trailer_item_last) begin
                readout_index <= {readout_index[11:3] + 9'd1, 3'd0};
            end else begin
                readout_index <= readout_index + 12'd1;
            end
        end
    end

    // Carry each word for the two cycles that a bank read takes, to keep the order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_last <= 1'b0;
            issue_bank <= 1'b0;
            issue_bank_index <= 3'd0;
            issue_word <= 16'd0;
            carry_valid <= 1'b0;
            carry_last <= 1'b0;
            carry_bank <= 1'b0;
            carry_bank_index <= 3'd0;
            carry_word <= 16'd0;
        end else begin
            issue_valid <= readout_issue;
            issue_last <= readout_final;
            issue_bank <= readout_part == PART_BANKS;
            issue_bank_index <= readout_bank;
            issue_word <= (readout_part == PART_HEADER) ? header_word : trailer_word;
            carry_valid <= issue_valid;
            carry_last <= issue_last;
            carry_bank <= issue_bank;
            carry_bank_index <= issue_bank_index;
            carry_word <= issue_word;
        end
    end

    wire [15:0] bank_word = side_data[{carry_bank_index, 4'd0} +: 16];
    wire [15:0] queue_word = carry_bank ? bank_word : carry_word;

    // Queue words for the link
    reg  [1:0]  queue_write_index;
    reg  [1:0]  queue_read_index;
    wire [16:0] queue_entry [0:3];
    wire        queue_pop = word_valid & word_ready;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : queue
            localparam [1:0] INDEX = entry;

            wire       entry_clk;
            reg [16:0] stored;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (in_reset | carry_valid & queue_write_index == INDEX),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    stored <= 17'd0;
                end else begin
                    stored <= {carry_last, queue_word};
                end
            end

            assign queue_entry[entry] = stored;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_index <= 2'd0;
            queue_read_index <= 2'd0;
            queue_fill <= 3'd0;
        end else begin
            if (carry_valid) begin
                queue_write_index <= queue_write_index + 2'd1;
            end
            if (queue_pop) begin
                queue_read_index <= queue_read_index + 2'd1;
            end
            if (carry_valid && !queue_pop) begin
                queue_fill <= queue_fill + 3'd1;
            end else if (queue_pop && !carry_valid) begin
                queue_fill <= queue_fill - 3'd1;
            end
        end
    end

    assign word_valid = queue_fill != 3'd0;
    assign word_data = queue_entry[queue_read_index][15:0];
    assign word_last = queue_entry[queue_read_index][16];

    // Sequence reset sweep, frames, calibration and clearing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_SWEEP;
            wait_count <= 8'd0;
            sweep_bin <= 9'd0;
            sweep_last <= 9'd511;
            frame_aborted <= 1'b0;
            frame_number <= 16'd0;
            frame_done <= 1'b0;
            start_refused <= 1'b0;
            calibration_go <= 1'b0;
            clear_counters <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            start_refused <= 1'b0;
            calibration_go <= 1'b0;
            clear_counters <= 1'b0;
            clear_pending <= 1'b0;
            case (state)
                STATE_SWEEP: begin
                    if (&side_grant) begin
                        sweep_bin <= sweep_bin + 9'd1;
                        if (sweep_bin == sweep_last) begin
                            state <= STATE_SETTLE;
                            wait_count <= SETTLE_LAST;
                        end
                    end
                end
                STATE_SETTLE: begin
                    if (wait_count == 8'd0) begin
                        state <= STATE_IDLE;
                        clear_pending <= 1'b1;
                    end else begin
                        wait_count <= wait_count - 8'd1;
                    end
                end
                STATE_IDLE: begin
                    if (frame_begin) begin
                        state <= STATE_RUN;
                        frame_aborted <= 1'b0;
                        clear_counters <= 1'b1;
                        clear_pending <= 1'b1;
                    end else if (frame_start) begin
                        start_refused <= 1'b1;
                    end else if (calibration_start) begin
                        state <= STATE_CALIBRATE;
                        calibration_go <= 1'b1;
                        clear_pending <= 1'b1;
                    end
                end
                STATE_RUN: begin
                    if (frame_stop) begin
                        state <= STATE_DRAIN;
                        wait_count <= DRAIN_LAST;
                        frame_aborted <= ~frame_complete;
                    end
                end
                STATE_DRAIN: begin
                    if (events_open) begin
                        wait_count <= DRAIN_LAST;
                    end else if (wait_count == 8'd0) begin
                        state <= STATE_READOUT;
                        frame_done <= 1'b1;
                        clear_pending <= 1'b1;
                    end else begin
                        wait_count <= wait_count - 8'd1;
                    end
                end
                STATE_READOUT: begin
                    if (queue_pop && word_last) begin
                        state <= STATE_IDLE;
                        frame_done <= 1'b0;
                        frame_number <= frame_number + 16'd1;
                    end
                end
                default: begin
                    if (calibration_finished) begin
                        state <= STATE_SWEEP;
                        sweep_bin <= 9'd0;
                        sweep_last <= 9'd127;
                        clear_pending <= 1'b1;
                    end
                end
            endcase
            if (!idle && (frame_start || calibration_start)) begin
                start_refused <= 1'b1;
            end
        end
    end

endmodule
