// Register file and command executor

module register_file (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Commands from the downlink
    input  wire        command_valid,
    output wire        command_ready,
    input  wire [7:0]  command_opcode,
    input  wire [7:0]  command_table,
    input  wire [15:0] command_address,
    input  wire [31:0] command_data,

    // Link error counters
    input  wire [15:0] packet_error_count,
    input  wire [15:0] packet_overflow_count,
    output reg         clear_link_errors,

    // Status
    input  wire        idle,
    input  wire        running,
    input  wire        readout,
    input  wire        calibrating,
    input  wire        clearing,
    input  wire [7:0]  lead_valid,
    input  wire [7:0]  trail_valid,
    input  wire [7:0]  walk_valid,
    input  wire [15:0] calibration_incomplete,
    input  wire [15:0] shots_taken,
    input  wire [15:0] shot_ignored_count,

    // Flag events
    input  wire        start_refused,
    input  wire        calibration_timed_out,
    input  wire        calibration_aborted,

    // Control pulses
    output reg         frame_start,
    output reg         calibration_start,
    output reg         calibration_abort,
    output reg         frame_abort,

    // Acquisition registers
    output reg  [7:0]  channel_enable,
    output reg         laser_enable,
    output reg  [7:0]  fire_cycles,
    output reg  [15:0] shots_per_frame,
    output reg  [15:0] range_cycles,
    output reg  [15:0] period_ps,
    output reg  [31:0] laser_offset_ps,
    output reg  [31:0] window_start,
    output reg  [4:0]  bin_shift,
    output reg  [31:0] walk_base,
    output reg  [4:0]  walk_shift,
    output reg  [3:0]  cal_log2_hits,
    output reg  [15:0] cal_timeout,

    // Host table port
    output reg         table_request,
    output reg         table_write,
    output wire [1:0]  table_select,
    output wire [8:0]  table_address,
    output wire [31:0] table_data,
    input  wire        table_read_valid,
    input  wire [31:0] table_read_data,

    // Readback frame words
    output wire        word_valid,
    input  wire        word_ready,
    output wire [15:0] word_data,
    output wire        word_last
);

    localparam [7:0] OPCODE_REGISTER_WRITE = 8'h01;
    localparam [7:0] OPCODE_REGISTER_READ = 8'h02;
    localparam [7:0] OPCODE_TABLE_WRITE = 8'h03;
    localparam [7:0] OPCODE_TABLE_READ = 8'h04;
    localparam [7:0] OPCODE_FRAME_START = 8'h05;

    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_CONTROL = 8'h01;
    localparam [7:0] ADDRESS_STATUS = 8'h02;
    localparam [7:0] ADDRESS_FLAGS = 8'h03;
    localparam [7:0] ADDRESS_CAL_INCOMPLETE = 8'h04;
    localparam [7:0] ADDRESS_CHANNEL_ENABLE = 8'h05;
    localparam [7:0] ADDRESS_LASER = 8'h06;
    localparam [7:0] ADDRESS_SHOTS_PER_FRAME = 8'h07;
    localparam [7:0] ADDRESS_RANGE_CYCLES = 8'h08;
    localparam [7:0] ADDRESS_PERIOD_PS = 8'h09;
    localparam [7:0] ADDRESS_LASER_OFFSET_PS = 8'h0A;
    localparam [7:0] ADDRESS_WINDOW_START_PS = 8'h0B;
    localparam [7:0] ADDRESS_BIN_SHIFT = 8'h0C;
    localparam [7:0] ADDRESS_WALK_BASE_PS = 8'h0D;
    localparam [7:0] ADDRESS_WALK_SHIFT = 8'h0E;
    localparam [7:0] ADDRESS_CAL_CONTROL = 8'h0F;
    localparam [7:0] ADDRESS_SHOT_COUNT = 8'h10;
    localparam [7:0] ADDRESS_LINK_ERRORS = 8'h11;

    // The low byte of CHIP_ID is the base layout's revision. The ID read takes that byte from tie
    // cells, each beside a tie cell of the other polarity, so that a metal change can step it.
    localparam [31:0] CHIP_ID = 32'h54444303;
    localparam [15:0] READBACK_TYPE = 16'hA502;

    localparam [1:0] STATE_READY = 2'd0;
    localparam [1:0] STATE_TABLE = 2'd1;
    localparam [1:0] STATE_SEND = 2'd2;

    reg [1:0] state;

    // Open the clock gates in reset, so that gated registers take their reset values at the clock
    // edges also where the reset starts low and no reset edge reaches them
    wire in_reset = ~rst_n;

    // Decode the command
    wire       command_taken = command_valid & (state == STATE_READY);
    wire [7:0] address = command_address[7:0];
    wire       locked = running | readout | calibrating;
    wire       known_table = command_table < 8'd3;
    wire       register_write = command_taken & (command_opcode == OPCODE_REGISTER_WRITE);
    wire       register_read = command_taken & (command_opcode == OPCODE_REGISTER_READ);
    wire       table_store = command_taken & (command_opcode == OPCODE_TABLE_WRITE) & known_table;
    wire       table_fetch = command_taken & (command_opcode == OPCODE_TABLE_READ) & known_table;
    wire       acquisition_address = (address >= ADDRESS_CHANNEL_ENABLE) & (address <= ADDRESS_CAL_CONTROL);
    wire       acquisition_write = register_write & acquisition_address & ~locked;
    wire       register_refused = register_write & acquisition_address & locked;
    wire       table_refused = (table_store | table_fetch) & locked;

    // Accept a command only when the previous one has been taken in
    assign command_ready = (state == STATE_READY) & ~command_valid;

    // Issue control pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            calibration_start <= 1'b0;
            calibration_abort <= 1'b0;
            frame_abort <= 1'b0;
            clear_link_errors <= 1'b0;
        end else begin
            frame_start <= command_taken & (command_opcode == OPCODE_FRAME_START);
            calibration_start <= register_write & (address == ADDRESS_CONTROL) & command_data[0];
            calibration_abort <= register_write & (address == ADDRESS_CONTROL) & command_data[1];
            frame_abort <= register_write & (address == ADDRESS_CONTROL) & command_data[2];
            clear_link_errors <= register_write & (address == ADDRESS_LINK_ERRORS);
        end
    end

    // Keep the flags; a new event wins over a clear in the same cycle, except a refused start or an abort.
    // Those two are set two cycles after their own command, when the next command may already be the
    // clear, so that clear wins.
    localparam [4:0] CLEAR_WINS = 5'b10001;

    reg [4:0] flags;

    wire [4:0] flag_set = {calibration_aborted, calibration_timed_out, table_refused, register_refused, start_refused};
    wire [4:0] flag_clear = (register_write & (address == ADDRESS_FLAGS)) ? command_data[4:0] : 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 5'd0;
        end else begin
            flags <= (flags & ~flag_clear) | (flag_set & ~(flag_clear & CLEAR_WINS));
        end
    end

    // Gate the clock of each acquisition register
    wire channel_enable_clk;
    wire laser_clk;
    wire shots_per_frame_clk;
    wire range_cycles_clk;
    wire period_clk;
    wire laser_offset_clk;
    wire window_start_clk;
    wire bin_shift_clk;
    wire walk_base_clk;
    wire walk_shift_clk;
    wire cal_control_clk;

    clock_gate u_channel_enable_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_CHANNEL_ENABLE)),
        .test_enable (scan_en),
        .gated_clk   (channel_enable_clk)
    );

    clock_gate u_laser_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_LASER)),
        .test_enable (scan_en),
        .gated_clk   (laser_clk)
    );

    clock_gate u_shots_per_frame_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_SHOTS_PER_FRAME)),
        .test_enable (scan_en),
        .gated_clk   (shots_per_frame_clk)
    );

    clock_gate u_range_cycles_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_RANGE_CYCLES)),
        .test_enable (scan_en),
        .gated_clk   (range_cycles_clk)
    );

    clock_gate u_period_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_PERIOD_PS)),
        .test_enable (scan_en),
        .gated_clk   (period_clk)
    );

    clock_gate u_laser_offset_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_LASER_OFFSET_PS)),
        .test_enable (scan_en),
        .gated_clk   (laser_offset_clk)
    );

    clock_gate u_window_start_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_WINDOW_START_PS)),
        .test_enable (scan_en),
        .gated_clk   (window_start_clk)
    );

    clock_gate u_bin_shift_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_BIN_SHIFT)),
        .test_enable (scan_en),
        .gated_clk   (bin_shift_clk)
    );

    clock_gate u_walk_base_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_WALK_BASE_PS)),
        .test_enable (scan_en),
        .gated_clk   (walk_base_clk)
    );

    clock_gate u_walk_shift_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_WALK_SHIFT)),
        .test_enable (scan_en),
        .gated_clk   (walk_shift_clk)
    );

    clock_gate u_cal_control_gate (
        .clk         (clk),
        .enable      (in_reset | acquisition_write & (address == ADDRESS_CAL_CONTROL)),
        .test_enable (scan_en),
        .gated_clk   (cal_control_clk)
    );

    always @(posedge channel_enable_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_enable <= 8'hFF;
        end else begin
            channel_enable <= command_data[7:0];
        end
    end

    always @(posedge laser_clk or negedge rst_n) begin
        if (!rst_n) begin
            laser_enable <= 1'b0;
            fire_cycles <= 8'd4;
        end else begin
            laser_enable <= command_data[0];
            fire_cycles <= command_data[15:8];
        end
    end

    always @(posedge shots_per_frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            shots_per_frame <= 16'd1;
        end else begin
            shots_per_frame <= command_data[15:0];
        end
    end

    always @(posedge range_cycles_clk or negedge rst_n) begin
        if (!rst_n) begin
            range_cycles <= 16'd1000;
        end else begin
            range_cycles <= command_data[15:0];
        end
    end

    always @(posedge period_clk or negedge rst_n) begin
        if (!rst_n) begin
            period_ps <= 16'd8511;
        end else begin
            period_ps <= command_data[15:0];
        end
    end

    always @(posedge laser_offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            laser_offset_ps <= 32'd0;
        end else begin
            laser_offset_ps <= command_data;
        end
    end

    always @(posedge window_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_start <= 32'd0;
        end else begin
            window_start <= command_data;
        end
    end

    always @(posedge bin_shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_shift <= 5'd0;
        end else begin
            bin_shift <= command_data[4:0];
        end
    end

    always @(posedge walk_base_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_base <= 32'd0;
        end else begin
            walk_base <= command_data;
        end
    end

    always @(posedge walk_shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_shift <= 5'd8;
        end else begin
            walk_shift <= command_data[4:0];
        end
    end

    always @(posedge cal_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_log2_hits <= 4'd12;
            cal_timeout <= 16'd0;
        end else begin
            cal_log2_hits <= command_data[3:0];
            cal_timeout <= command_data[31:16];
        end
    end

    // Revision tie cells
    wire [7:0] revision;
    wire [7:0] revision_spare;
    (* dont_touch = "true" *) sg13g2_tiehi u_revision_tie_0 (.L_HI(revision[0]));
    (* dont_touch = "true" *) sg13g2_tielo u_revision_spare_0 (.L_LO(revision_spare[0]));
    (* dont_touch = "true" *) sg13g2_tiehi u_revision_tie_1 (.L_HI(revision[1]));
    (* dont_touch = "true" *) sg13g2_tielo u_revision_spare_1 (.L_LO(revision_spare[1]));
    (* dont_touch = "true" *) sg13g2_tielo u_revision_tie_2 (.L_LO(revision[2]));
    (* dont_touch = "true" *) sg13g2_tiehi u_revision_spare_2 (.L_HI(revision_spare[2]));
    (* dont_touch = "true" *) sg13g2_tielo u_revision_tie_3 (.L_LO(revision[3]));
    (* dont_touch = "true" *) sg13g2_tiehi u_revision_spare_3 (.L_HI(revision_spare[3]));
    (* dont_touch = "true" *) sg13g2_tielo u_revision_tie_4 (.L_LO(revision[4]));
    (* dont_touch = "true" *) sg13g2_tiehi u_revision_spare_4 (.L_HI(revision_spare[4]));
    (* dont_touch = "true" *) sg13g2_tielo u_revision_tie_5 (.L_LO(revision[5]));
    (* dont_touch = "true" *) sg13g2_tiehi u_revision_spare_5 (.L_HI(revision_spare[5]));
    (* dont_touch = "true" *) sg13g2_tielo u_revision_tie_6 (.L_LO(revision[6]));
    (* dont_touch = "true" *) sg13g2_tiehi u_revision_spare_6 (.L_HI(revision_spare[6]));
    (* dont_touch = "true" *) sg13g2_tielo u_revision_tie_7 (.L_LO(revision[7]));
    (* dont_touch = "true" *) sg13g2_tiehi u_revision_spare_7 (.L_HI(revision_spare[7]));

    // Read a register. FLAGS shows this cycle's events too, since they reach the flags a cycle later and
    // a read taken two cycles after a refused start must see the refusal.
    reg [31:0] register_value;
    wire [4:0] flags_now = flags | flag_set;

    always @(*) begin
        case (address)
            ADDRESS_ID: register_value = {CHIP_ID[31:8], revision};
            ADDRESS_STATUS: register_value = {walk_valid, trail_valid, lead_valid, 3'd0, clearing, readout, calibrating, running | readout, idle};
            ADDRESS_FLAGS: register_value = {27'd0, flags_now};
            ADDRESS_CAL_INCOMPLETE: register_value = {16'd0, calibration_incomplete};
            ADDRESS_CHANNEL_ENABLE: register_value = {24'd0, channel_enable};
            ADDRESS_LASER: register_value = {16'd0, fire_cycles, 7'd0, laser_enable};
            ADDRESS_SHOTS_PER_FRAME: register_value = {16'd0, shots_per_frame};
            ADDRESS_RANGE_CYCLES: register_value = {16'd0, range_cycles};
            ADDRESS_PERIOD_PS: register_value = {16'd0, period_ps};
            ADDRESS_LASER_OFFSET_PS: register_value = laser_offset_ps;
            ADDRESS_WINDOW_START_PS: register_value = window_start;
            ADDRESS_BIN_SHIFT: register_value = {27'd0, bin_shift};
            ADDRESS_WALK_BASE_PS: register_value = walk_base;
            ADDRESS_WALK_SHIFT: register_value = {27'd0, walk_shift};
            ADDRESS_CAL_CONTROL: register_value = {cal_timeout, 12'd0, cal_log2_hits};
            ADDRESS_SHOT_COUNT: register_value = {shot_ignored_count, shots_taken};
            ADDRESS_LINK_ERRORS: register_value = {packet_overflow_count, packet_error_count};
            default: register_value = 32'd0;
        endcase
    end

    // Hold the fields of the command being executed
    reg  [1:0]  held_table;
    reg  [8:0]  held_address;
    reg  [31:0] held_data;
    wire        command_clk;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (in_reset | command_taken),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_table <= 2'd0;
            held_address <= 9'd0;
            held_data <= 32'd0;
        end else begin
            held_table <= command_table[1:0];
            held_address <= command_address[8:0];
            held_data <= command_data;
        end
    end

    // Access the tables in the cycle after the command
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_request <= 1'b0;
            table_write <= 1'b0;
        end else begin
            table_request <= (table_store | table_fetch) & ~locked;
            table_write <= table_store;
        end
    end

    assign table_select = held_table;
    assign table_address = held_address;
    assign table_data = held_data;

    // Build the readback frame
    reg  [15:0] readback_header;
    reg  [15:0] readback_address;
    reg  [31:0] readback_data;
    reg  [2:0]  word_index;
    wire        readback_clk;
    wire        readback_capture = register_read | table_fetch | table_read_valid;

    clock_gate u_readback_gate (
        .clk         (clk),
        .enable      (in_reset | readback_capture),
        .test_enable (scan_en),
        .gated_clk   (readback_clk)
    );

    // Source 0 is a register, 1 to 3 the lead, trail and walk tables; status 1 is refused
    always @(posedge readback_clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_header <= 16'd0;
            readback_address <= 16'd0;
            readback_data <= 32'd0;
        end else if (table_read_valid) begin
            readback_data <= table_read_data;
        end else if (register_read) begin
            readback_header <= 16'h0000;
            readback_address <= {8'd0, address};
            readback_data <= register_value;
        end else begin
            readback_header <= {command_table + 8'd1, 7'd0, locked};
            readback_address <= command_address;
            readback_data <= 32'd0;
        end
    end

    // Execute commands one at a time
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_READY;
            word_index <= 3'd0;
        end else begin
            case (state)
                STATE_READY: begin
                    word_index <= 3'd0;
                    if (register_read || (table_fetch && locked)) begin
                        state <= STATE_SEND;
                    end else if (table_fetch) begin
                        state <= STATE_TABLE;
                    end
                end
                STATE_TABLE: begin
                    if (table_read_valid) begin
                        state <= STATE_SEND;
                    end
                end
                default: begin
                    if (word_ready) begin
                        word_index <= word_index + 3'd1;
                        if (word_index == 3'd4) begin
                            state <= STATE_READY;
                        end
                    end
                end
            endcase
        end
    end

    reg [15:0] readback_word;

    always @(*) begin
        case (word_index)
            3'd0: readback_word = READBACK_TYPE;
            3'd1: readback_word = readback_header;
            3'd2: readback_word = readback_address;
            3'd3: readback_word = readback_data[31:16];
            default: readback_word = readback_data[15:0];
        endcase
    end

    assign word_valid = state == STATE_SEND;
    assign word_data = readback_word;
    assign word_last = word_index == 3'd4;

endmodule
