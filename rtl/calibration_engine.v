// Code-density calibration engine

module calibration_engine #(
    parameter EVENT_FIFO_DEPTH = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Control
    input  wire        start,
    input  wire        abort_request,
    input  wire [7:0]  channel_enable,
    input  wire [3:0]  log2_hits,
    input  wire [15:0] timeout,
    input  wire [15:0] period_ps,
    output wire        accepting,
    output reg         finished,
    output reg         timed_out,
    output reg         aborted,
    output reg  [15:0] incomplete,

    // Increments counted by the pipeline
    input  wire        count_valid,
    input  wire [3:0]  count_line,
    output wire [15:0] line_done,

    // Bank side port of the line being built
    output wire        side_request,
    output wire [2:0]  side_channel,
    output wire [8:0]  side_bin,
    input  wire        side_grant,
    input  wire        side_data_valid,
    input  wire [15:0] side_data,

    // Table writes
    output wire        table_write,
    output wire        table_trail,
    output wire [8:0]  table_address,
    output wire [15:0] table_data
);

    // Drain long enough for full FIFOs at one event every other cycle
    localparam integer DRAIN_CYCLES = 16 * EVENT_FIFO_DEPTH + 64;
    localparam [7:0]   DRAIN_LAST = DRAIN_CYCLES[7:0] - 8'd1;

    localparam [1:0] PHASE_IDLE = 2'd0;
    localparam [1:0] PHASE_COUNT = 2'd1;
    localparam [1:0] PHASE_DRAIN = 2'd2;
    localparam [1:0] PHASE_FLUSH = 2'd3;

    localparam [2:0] BUILD_WAIT = 3'd0;
    localparam [2:0] BUILD_REQUEST = 3'd1;
    localparam [2:0] BUILD_RECEIVE = 3'd2;
    localparam [2:0] BUILD_ACCUMULATE = 3'd3;
    localparam [2:0] BUILD_MULTIPLY = 3'd4;
    localparam [2:0] BUILD_WRITE = 3'd5;

    integer line;
    genvar  index;

    reg [1:0]  phase;
    reg [2:0]  build_state;
    reg [15:0] enabled_lines;
    reg [15:0] built;
    reg [3:0]  hits_log2;
    reg [7:0]  drain_count;

    wire busy = phase != PHASE_IDLE;
    assign accepting = phase == PHASE_COUNT;

    // Open the clock gates in reset, so that gated registers take their reset values at the clock
    // edges also where the reset starts low and no reset edge reaches them
    wire in_reset = ~rst_n;

    // Clamp the hit count exponent into 10..15; four bits cannot exceed 15
    wire [3:0] clamped_log2 = (log2_hits < 4'd10) ? 4'd10 : log2_hits;

    // Count increments per line with one shared adder, a cycle behind the count. Increments of
    // one line come at least two cycles apart, so the next one reads the count already written.
    wire [239:0] line_counts;
    reg  [15:0]  done;
    reg          count_pending;
    reg  [3:0]   pending_line;
    reg  [14:0]  pending_count;
    wire [14:0]  hit_mask = ~(15'h7FFF << hits_log2);
    wire [14:0]  selected_count = line_counts[count_line * 15 +: 15];
    wire         count_taken = count_valid & busy & ~done[count_line];
    wire         count_reached = (selected_count | ~hit_mask) == 15'h7FFF;

    assign line_done = done;

    // Mark a line done with its 2^N-th increment
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 16'd0;
            count_pending <= 1'b0;
            pending_line <= 4'd0;
            pending_count <= 15'd0;
        end else begin
            if (start) begin
                done <= 16'd0;
            end else if (count_taken && count_reached) begin
                done[count_line] <= 1'b1;
            end
            count_pending <= count_taken;
            pending_line <= count_line;
            pending_count <= selected_count;
        end
    end

    generate
        for (index = 0; index < 16; index = index + 1) begin : line_counter
            localparam [3:0] LINE = index;

            wire        counter_clk;
            reg  [14:0] count;

            clock_gate u_counter_gate (
                .clk         (clk),
                .enable      (in_reset | start | (count_pending & pending_line == LINE)),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 15'd0;
                end else if (start) begin
                    count <= 15'd0;
                end else begin
                    count <= pending_count + 15'd1;
                end
            end

            assign line_counts[index * 15 +: 15] = count;
        end
    endgenerate

    // Time out in units of 1024 cycles
    reg        timeout_armed;
    reg [9:0]  timeout_prescale;
    reg [15:0] timeout_remaining;
    wire       timeout_clk;
    wire       timeout_hit = accepting & timeout_armed & timeout_remaining == 16'd0;

    clock_gate u_timeout_gate (
        .clk         (clk),
        .enable      (in_reset | start | accepting),
        .test_enable (scan_en),
        .gated_clk   (timeout_clk)
    );

    always @(posedge timeout_clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout_armed <= 1'b0;
            timeout_prescale <= 10'd0;
            timeout_remaining <= 16'd0;
        end else if (start) begin
            timeout_armed <= timeout != 16'd0;
            timeout_prescale <= 10'd0;
            timeout_remaining <= timeout;
        end else begin
            timeout_prescale <= timeout_prescale + 10'd1;
            if (&timeout_prescale && timeout_remaining != 16'd0) begin
                timeout_remaining <= timeout_remaining - 16'd1;
            end
        end
    end

    // Pick the lowest line that is done and not yet built. A build starts only while counting: after
    // an abort or a time-out the line in build is finished, and a line done later keeps its old table.
    wire        counting = phase == PHASE_COUNT;
    wire [15:0] waiting = enabled_lines & done & ~built & {16{counting}};
    reg  [3:0]  lowest_waiting;

    always @(*) begin
        lowest_waiting = 4'd0;
        for (line = 15; line >= 0; line = line - 1) begin
            if (waiting[line]) begin
                lowest_waiting = line[3:0];
            end
        end
    end

    wire build_idle = build_state == BUILD_WAIT;
    wire all_built = (enabled_lines & ~built) == 16'd0;
    wire flushed = build_idle & (waiting == 16'd0);

    // Sequence the calibration
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            enabled_lines <= 16'd0;
            hits_log2 <= 4'd10;
            drain_count <= 8'd0;
            finished <= 1'b0;
            timed_out <= 1'b0;
            aborted <= 1'b0;
            incomplete <= 16'd0;
        end else begin
            finished <= 1'b0;
            timed_out <= 1'b0;
            aborted <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (start) begin
                        phase <= PHASE_COUNT;
                        enabled_lines <= {channel_enable[7], channel_enable[7], channel_enable[6], channel_enable[6],
                                          channel_enable[5], channel_enable[5], channel_enable[4], channel_enable[4],
                                          channel_enable[3], channel_enable[3], channel_enable[2], channel_enable[2],
                                          channel_enable[1], channel_enable[1], channel_enable[0], channel_enable[0]};
                        hits_log2 <= clamped_log2;
                    end
                end
                PHASE_COUNT: begin
                    if (all_built || abort_request || timeout_hit) begin
                        phase <= PHASE_DRAIN;
                        drain_count <= DRAIN_LAST;
                        timed_out <= timeout_hit;
                        aborted <= abort_request;
                    end
                end
                PHASE_DRAIN: begin
                    if (drain_count == 8'd0) begin
                        phase <= PHASE_FLUSH;
                    end else begin
                        drain_count <= drain_count - 8'd1;
                    end
                end
                default: begin
                    if (flushed) begin
                        phase <= PHASE_IDLE;
                        finished <= 1'b1;
                        incomplete <= enabled_lines & ~built;
                    end
                end
            endcase
        end
    end

    // Build one line: read each bin, accumulate, scale and write
    reg  [3:0]  build_line;
    reg  [5:0]  build_code;
    reg  [15:0] bin_count;
    reg  [15:0] cumulative;
    reg  [16:0] multiplier;
    reg  [31:0] product;
    reg  [4:0]  multiply_step;
    wire        build_clk;

    clock_gate u_build_gate (
        .clk         (clk),
        .enable      (in_reset | busy | start),
        .test_enable (scan_en),
        .gated_clk   (build_clk)
    );

    always @(posedge build_clk or negedge rst_n) begin
        if (!rst_n) begin
            build_state <= BUILD_WAIT;
            build_line <= 4'd0;
            build_code <= 6'd0;
            bin_count <= 16'd0;
            cumulative <= 16'd0;
            multiplier <= 17'd0;
            product <= 32'd0;
            multiply_step <= 5'd0;
            built <= 16'd0;
        end else if (start) begin
            build_state <= BUILD_WAIT;
            built <= 16'd0;
        end else begin
            case (build_state)
                BUILD_WAIT: begin
                    if (waiting != 16'd0) begin
                        build_state <= BUILD_REQUEST;
                        build_line <= lowest_waiting;
                        build_code <= 6'd0;
                        cumulative <= 16'd0;
                    end
                end
                BUILD_REQUEST: begin
                    if (side_grant) begin
                        build_state <= BUILD_RECEIVE;
                    end
                end
                // Register the count first, as it comes from across the die
                BUILD_RECEIVE: begin
                    if (side_data_valid) begin
                        build_state <= BUILD_ACCUMULATE;
                        bin_count <= side_data;
                    end
                end
                BUILD_ACCUMULATE: begin
                    build_state <= BUILD_MULTIPLY;
                    cumulative <= cumulative + bin_count;
                    multiplier <= {cumulative, 1'b0} + {1'b0, bin_count};
                    product <= 32'd0;
                    multiply_step <= 5'd0;
                end
                BUILD_MULTIPLY: begin
                    product <= {product[30:0], 1'b0} + (multiplier[16] ? {16'd0, period_ps} : 32'd0);
                    multiplier <= {multiplier[15:0], 1'b0};
                    multiply_step <= multiply_step + 5'd1;
                    if (multiply_step == 5'd16) begin
                        build_state <= BUILD_WRITE;
                    end
                end
                default: begin
                    build_code <= build_code + 6'd1;
                    if (&build_code) begin
                        build_state <= BUILD_WAIT;
                        built[build_line] <= 1'b1;
                    end else begin
                        build_state <= BUILD_REQUEST;
                    end
                end
            endcase
        end
    end

    assign side_request = build_state == BUILD_REQUEST;
    assign side_channel = build_line[3:1];
    assign side_bin = {2'b00, build_line[0], build_code};

    // Scale by 2^-(N+1); the result never exceeds period_ps
    reg [15:0] scaled;

    always @(*) begin
        case (hits_log2)
            4'd10: scaled = product[26:11];
            4'd11: scaled = product[27:12];
            4'd12: scaled = product[28:13];
            4'd13: scaled = product[29:14];
            4'd14: scaled = product[30:15];
            default: scaled = product[31:16];
        endcase
    end

    assign table_write = build_state == BUILD_WRITE;
    assign table_trail = build_line[0];
    assign table_address = {build_line[3:1], build_code};
    assign table_data = scaled;

endmodule
