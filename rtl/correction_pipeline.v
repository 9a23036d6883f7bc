// Event correction pipeline

module correction_pipeline (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Granted events
    input  wire         event_valid,
    input  wire [2:0]   event_channel,
    input  wire [37:0]  event_data,

    // Table owner: the pipeline during a frame, the engine during calibration, else the host
    input  wire         frame_active,
    input  wire         calibrating,
    input  wire         clear_counters,

    // Configuration
    input  wire [15:0]  period_ps,
    input  wire [31:0]  walk_base,
    input  wire [4:0]   walk_shift,
    input  wire [31:0]  laser_offset_ps,
    input  wire [31:0]  window_start,
    input  wire [4:0]   bin_shift,

    // Calibration counts
    input  wire [15:0]  line_done,
    output reg          count_valid,
    output reg  [3:0]   count_line,

    // Calibration table writes
    input  wire         calibration_write,
    input  wire         calibration_trail,
    input  wire [8:0]   calibration_address,
    input  wire [15:0]  calibration_data,

    // Host table access
    input  wire         host_request,
    input  wire         host_write,
    input  wire [1:0]   host_table,
    input  wire [8:0]   host_address,
    input  wire [31:0]  host_write_data,
    output wire         host_read_valid,
    output wire [31:0]  host_read_data,

    // Table valid flags
    output reg  [7:0]   lead_valid,
    output reg  [7:0]   trail_valid,
    output reg  [7:0]   walk_valid,

    // Histogram increments
    output reg  [7:0]   increment_valid,
    output reg  [8:0]   increment_bin,
    output wire [127:0] out_of_range_count
);

    localparam [1:0]  TABLE_LEAD = 2'd0;
    localparam [1:0]  TABLE_TRAIL = 2'd1;
    localparam [1:0]  TABLE_WALK = 2'd2;
    localparam [15:0] COUNT_MAX = 16'hFFFF;

    integer channel;
    genvar  index;

    // Open the clock gates in reset, so that gated registers take their reset values at the clock
    // edges also where the reset starts low and no reset edge reaches them
    wire in_reset = ~rst_n;

    // Split the granted event
    wire [15:0] event_coarse = event_data[37:22];
    wire [5:0]  event_lead_fine = event_data[21:16];
    wire [5:0]  event_trail_fine = event_data[15:10];
    wire [9:0]  event_width = event_data[9:0];
    wire        measure = event_valid & ~calibrating;
    wire        host_owner = ~frame_active & ~calibrating;

    // Declare the stage 3 signals that address the walk table
    reg         stage3_valid;
    reg  [2:0]  stage3_channel;
    wire [4:0]  walk_bin;

    // Multiplex the lead table
    wire        lead_enable = frame_active ? measure : (calibrating ? calibration_write & ~calibration_trail : host_request & host_table == TABLE_LEAD);
    wire        lead_write = ~frame_active & (calibrating | host_write);
    wire [8:0]  lead_address = frame_active ? {event_channel, event_lead_fine} : (calibrating ? calibration_address : host_address);
    wire [15:0] table_write_data = calibrating ? calibration_data : host_write_data[15:0];

    // Multiplex the trail table
    wire        trail_enable = frame_active ? measure : (calibrating ? calibration_write & calibration_trail : host_request & host_table == TABLE_TRAIL);
    wire        trail_write = lead_write;
    wire [8:0]  trail_address = frame_active ? {event_channel, event_trail_fine} : (calibrating ? calibration_address : host_address);

    // Multiplex the walk table; calibration never uses it
    wire        walk_enable = frame_active ? stage3_valid : host_owner & host_request & host_table == TABLE_WALK;
    wire        walk_write = host_owner & host_write;
    wire [7:0]  walk_address = frame_active ? {stage3_channel, walk_bin} : host_address[7:0];

    // Instantiate the table macros
    wire [15:0] lead_read_data;
    wire [15:0] trail_read_data;
    wire [31:0] walk_read_data;

    sram_1p_512x16 u_lead_table (
        .clk        (clk),
        .enable     (lead_enable),
        .write      (lead_write),
        .address    (lead_address),
        .write_data (table_write_data),
        .read_data  (lead_read_data)
    );

    sram_1p_512x16 u_trail_table (
        .clk        (clk),
        .enable     (trail_enable),
        .write      (trail_write),
        .address    (trail_address),
        .write_data (table_write_data),
        .read_data  (trail_read_data)
    );

    sram_1p_256x32 u_walk_table (
        .clk        (clk),
        .enable     (walk_enable),
        .write      (walk_write),
        .address    (walk_address),
        .write_data (host_write_data),
        .read_data  (walk_read_data)
    );

    // Note the reads in the macros
    reg lead_reading;
    reg trail_reading;
    reg walk_reading;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_reading <= 1'b0;
            trail_reading <= 1'b0;
            walk_reading <= 1'b0;
        end else begin
            lead_reading <= lead_enable & ~lead_write;
            trail_reading <= trail_enable & ~trail_write;
            walk_reading <= walk_enable & ~walk_write;
        end
    end

    // Capture read data at the macro pins
    wire        lead_data_clk;
    wire        trail_data_clk;
    wire        walk_data_clk;
    reg  [15:0] lead_time;
    reg  [15:0] trail_time;
    reg  [31:0] walk_entry;

    clock_gate u_lead_data_gate (
        .clk         (clk),
        .enable      (in_reset | lead_reading),
        .test_enable (scan_en),
        .gated_clk   (lead_data_clk)
    );

    clock_gate u_trail_data_gate (
        .clk         (clk),
        .enable      (in_reset | trail_reading),
        .test_enable (scan_en),
        .gated_clk   (trail_data_clk)
    );

    clock_gate u_walk_data_gate (
        .clk         (clk),
        .enable      (in_reset | walk_reading),
        .test_enable (scan_en),
        .gated_clk   (walk_data_clk)
    );

    always @(posedge lead_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_time <= 16'd0;
        end else begin
            lead_time <= lead_read_data;
        end
    end

    always @(posedge trail_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            trail_time <= 16'd0;
        end else begin
            trail_time <= trail_read_data;
        end
    end

    always @(posedge walk_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_entry <= 32'd0;
        end else begin
            walk_entry <= walk_read_data;
        end
    end

    // Return host reads two cycles after the request
    reg       host_read_issued;
    reg       host_read_returned;
    reg [1:0] host_table_issued;
    reg [1:0] host_table_returned;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_read_issued <= 1'b0;
            host_read_returned <= 1'b0;
            host_table_issued <= 2'd0;
            host_table_returned <= 2'd0;
        end else begin
            host_read_issued <= host_owner & host_request & ~host_write;
            host_read_returned <= host_read_issued;
            host_table_issued <= host_table;
            host_table_returned <= host_table_issued;
        end
    end

    assign host_read_valid = host_read_returned;
    assign host_read_data = (host_table_returned == TABLE_WALK) ? walk_entry : {16'd0, (host_table_returned == TABLE_TRAIL) ? trail_time : lead_time};

    // Track the ascending writes of every line
    reg [5:0] lead_next [0:7];
    reg [5:0] trail_next [0:7];
    reg [4:0] walk_next [0:7];

    wire lead_table_write = lead_enable & lead_write;
    wire trail_table_write = trail_enable & trail_write;
    wire walk_table_write = walk_enable & walk_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_valid <= 8'd0;
            for (channel = 0; channel < 8; channel = channel + 1) begin
                lead_next[channel] <= 6'd0;
            end
        end else if (lead_table_write) begin
            if (lead_address[5:0] == lead_next[lead_address[8:6]]) begin
                lead_next[lead_address[8:6]] <= lead_address[5:0] + 6'd1;
                if (&lead_address[5:0]) begin
                    lead_valid[lead_address[8:6]] <= 1'b1;
                end
            end else if (!lead_valid[lead_address[8:6]]) begin
                lead_next[lead_address[8:6]] <= {5'd0, lead_address[5:0] == 6'd0};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trail_valid <= 8'd0;
            for (channel = 0; channel < 8; channel = channel + 1) begin
                trail_next[channel] <= 6'd0;
            end
        end else if (trail_table_write) begin
            if (trail_address[5:0] == trail_next[trail_address[8:6]]) begin
                trail_next[trail_address[8:6]] <= trail_address[5:0] + 6'd1;
                if (&trail_address[5:0]) begin
                    trail_valid[trail_address[8:6]] <= 1'b1;
                end
            end else if (!trail_valid[trail_address[8:6]]) begin
                trail_next[trail_address[8:6]] <= {5'd0, trail_address[5:0] == 6'd0};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_valid <= 8'd0;
            for (channel = 0; channel < 8; channel = channel + 1) begin
                walk_next[channel] <= 5'd0;
            end
        end else if (walk_table_write) begin
            if (walk_address[4:0] == walk_next[walk_address[7:5]]) begin
                walk_next[walk_address[7:5]] <= walk_address[4:0] + 5'd1;
                if (&walk_address[4:0]) begin
                    walk_valid[walk_address[7:5]] <= 1'b1;
                end
            end else if (!walk_valid[walk_address[7:5]]) begin
                walk_next[walk_address[7:5]] <= {4'd0, walk_address[4:0] == 5'd0};
            end
        end
    end

    // Add the static offsets once, since they change only between frames
    reg [32:0] reference_ps;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_ps <= 33'd0;
        end else begin
            reference_ps <= {laser_offset_ps[31], laser_offset_ps} + {window_start[31], window_start};
        end
    end

    // Register the operands beside the multipliers
    reg        stage1_valid;
    reg [2:0]  stage1_channel;
    reg [15:0] stage1_coarse;
    reg [9:0]  stage1_width;
    wire       stage1_clk;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (in_reset | measure),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= measure;
        end
    end

    always @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_channel <= 3'd0;
            stage1_coarse <= 16'd0;
            stage1_width <= 10'd0;
        end else begin
            stage1_channel <= event_channel;
            stage1_coarse <= event_coarse;
            stage1_width <= event_width;
        end
    end

    // Multiply by the period while the tables read
    reg        stage2_valid;
    reg [2:0]  stage2_channel;
    reg [31:0] stage2_lead_product;
    reg [25:0] stage2_width_product;
    wire       stage2_clk;

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (in_reset | stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_channel <= 3'd0;
            stage2_lead_product <= 32'd0;
            stage2_width_product <= 26'd0;
        end else begin
            stage2_channel <= stage1_channel;
            stage2_lead_product <= stage1_coarse * period_ps;
            stage2_width_product <= stage1_width * period_ps;
        end
    end

    // Take the lead time and offsets off the lead, and the walk base off the time over threshold.
    // The sums are two's complement and wide enough that they never wrap.
    reg  [34:0] stage3_arrival;
    reg  [32:0] stage3_excess;
    wire        stage3_clk;

    wire [34:0] arrival_sum = {3'd0, stage2_lead_product} - {19'd0, lead_time} - {{2{reference_ps[32]}}, reference_ps};
    wire [32:0] excess_sum = {7'd0, stage2_width_product} + {17'd0, lead_time} - {17'd0, trail_time} - {walk_base[31], walk_base};

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (in_reset | stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_channel <= 3'd0;
            stage3_arrival <= 35'd0;
            stage3_excess <= 33'd0;
        end else begin
            stage3_channel <= stage2_channel;
            stage3_arrival <= arrival_sum;
            stage3_excess <= excess_sum;
        end
    end

    // Find the width bin and fraction, clamped at both ends; the bin addresses the walk table
    reg         stage4_valid;
    reg  [2:0]  stage4_channel;
    reg  [34:0] stage4_arrival;
    reg  [7:0]  stage4_fraction;
    wire        stage4_clk;

    wire        excess_negative = stage3_excess[32];
    wire [39:0] excess_scaled = {stage3_excess[31:0], 8'd0} >> walk_shift;
    wire        excess_beyond = |excess_scaled[39:13];
    wire [7:0]  walk_fraction = excess_negative ? 8'd0 : (excess_beyond ? 8'd255 : excess_scaled[7:0]);

    assign walk_bin = excess_negative ? 5'd0 : (excess_beyond ? 5'd31 : excess_scaled[12:8]);

    clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (in_reset | stage3_valid),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
    end

    always @(posedge stage4_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_channel <= 3'd0;
            stage4_arrival <= 35'd0;
            stage4_fraction <= 8'd0;
        end else begin
            stage4_channel <= stage3_channel;
            stage4_arrival <= stage3_arrival;
            stage4_fraction <= walk_fraction;
        end
    end

    // Wait for the walk entry
    reg        stage5_valid;
    reg [2:0]  stage5_channel;
    reg [34:0] stage5_arrival;
    reg [7:0]  stage5_fraction;
    wire       stage5_clk;

    clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (in_reset | stage4_valid),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_valid <= 1'b0;
        end else begin
            stage5_valid <= stage4_valid;
        end
    end

    always @(posedge stage5_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_channel <= 3'd0;
            stage5_arrival <= 35'd0;
            stage5_fraction <= 8'd0;
        end else begin
            stage5_channel <= stage4_channel;
            stage5_arrival <= stage4_arrival;
            stage5_fraction <= stage4_fraction;
        end
    end

    // Interpolate the walk slope and take off the walk offset
    reg         stage6_valid;
    reg  [2:0]  stage6_channel;
    reg  [34:0] stage6_arrival;
    reg  [15:0] stage6_slope_part;
    wire        stage6_clk;

    wire signed [15:0] walk_offset = walk_entry[31:16];
    wire signed [15:0] walk_slope = walk_entry[15:0];
    wire signed [8:0]  fraction_signed = {1'b0, stage5_fraction};
    wire signed [23:0] slope_product = walk_slope * fraction_signed;
    wire        [7:0]  unused_product_bits = slope_product[7:0];

    clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (in_reset | stage5_valid),
        .test_enable (scan_en),
        .gated_clk   (stage6_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6_valid <= 1'b0;
        end else begin
            stage6_valid <= stage5_valid;
        end
    end

    // Keep the product shifted right by 8, which rounds toward minus infinity
    always @(posedge stage6_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6_channel <= 3'd0;
            stage6_arrival <= 35'd0;
            stage6_slope_part <= 16'd0;
        end else begin
            stage6_channel <= stage5_channel;
            stage6_arrival <= stage5_arrival - {{19{walk_offset[15]}}, walk_offset};
            stage6_slope_part <= slope_product[23:8];
        end
    end

    // Take the arrival relative to the window start
    reg        stage7_valid;
    reg [2:0]  stage7_channel;
    reg [34:0] stage7_relative;
    wire       stage7_clk;

    clock_gate u_stage7_gate (
        .clk         (clk),
        .enable      (in_reset | stage6_valid),
        .test_enable (scan_en),
        .gated_clk   (stage7_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage7_valid <= 1'b0;
        end else begin
            stage7_valid <= stage6_valid;
        end
    end

    always @(posedge stage7_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage7_channel <= 3'd0;
            stage7_relative <= 35'd0;
        end else begin
            stage7_channel <= stage6_channel;
            stage7_relative <= stage6_arrival - {{19{stage6_slope_part[15]}}, stage6_slope_part};
        end
    end

    // Bin the arrival and find events outside the histogram
    wire        relative_negative = stage7_relative[34];
    wire [33:0] relative_scaled = stage7_relative[33:0] >> bin_shift;
    wire        out_of_range = stage7_valid & (relative_negative | (|relative_scaled[33:9]));
    wire        in_range = stage7_valid & ~out_of_range;

    // Issue calibration increments: the lead code now, the trail code a cycle later
    reg       trail_pending;
    reg [2:0] trail_channel;
    reg [5:0] trail_fine;

    wire lead_count = event_valid & calibrating & ~line_done[{event_channel, 1'b0}];
    wire trail_count = trail_pending & ~line_done[{trail_channel, 1'b1}];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trail_pending <= 1'b0;
            trail_channel <= 3'd0;
            trail_fine <= 6'd0;
        end else begin
            trail_pending <= event_valid & calibrating;
            trail_channel <= event_channel;
            trail_fine <= event_trail_fine;
        end
    end

    // Register the increments for the banks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment_valid <= 8'd0;
            increment_bin <= 9'd0;
            count_valid <= 1'b0;
            count_line <= 4'd0;
        end else if (calibrating) begin
            increment_valid <= lead_count ? 8'd1 << event_channel : (trail_count ? 8'd1 << trail_channel : 8'd0);
            increment_bin <= lead_count ? {3'b000, event_lead_fine} : {3'b001, trail_fine};
            count_valid <= lead_count | trail_count;
            count_line <= lead_count ? {event_channel, 1'b0} : {trail_channel, 1'b1};
        end else begin
            increment_valid <= in_range ? 8'd1 << stage7_channel : 8'd0;
            increment_bin <= relative_scaled[8:0];
            count_valid <= 1'b0;
            count_line <= 4'd0;
        end
    end

    // Count events outside the histogram, one counter a channel
    generate
        for (index = 0; index < 8; index = index + 1) begin : range_counter
            localparam [2:0] CHANNEL = index;

            wire       counter_clk;
            wire       counter_hit = out_of_range & stage7_channel == CHANNEL;
            reg [15:0] count;

            clock_gate u_counter_gate (
                .clk         (clk),
                .enable      (in_reset | clear_counters | counter_hit),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (clear_counters) begin
                    count <= 16'd0;
                end else if (count != COUNT_MAX) begin
                    count <= count + 16'd1;
                end
            end

            assign out_of_range_count[index * 16 +: 16] = count;
        end
    endgenerate

endmodule
