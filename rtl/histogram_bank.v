// Histogram bank

module histogram_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        inc_valid,
    input  wire [8:0]  inc_bin,
    input  wire        side_request,
    input  wire [8:0]  side_bin,
    output wire        side_grant,
    output wire        side_data_valid,
    output wire [15:0] side_data,
    input  wire        clear_pending
);

    localparam [15:0] COUNT_MAX = 16'hFFFF;

    // Open the clock gates in reset, so that gated registers take their reset values at the clock
    // edges also where the reset starts low and no reset edge reaches them
    wire in_reset = ~rst_n;

    // Select the read of this cycle; increments have priority
    wire       read_enable = inc_valid | side_request;
    wire [8:0] read_bin = inc_valid ? inc_bin : side_bin;

    assign side_grant = side_request & ~inc_valid;

    // Follow the read through the macro
    reg       read_valid;
    reg       read_side;
    reg [8:0] read_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_side <= 1'b0;
            read_address <= 9'd0;
        end else begin
            read_valid <= read_enable;
            read_side <= ~inc_valid;
            read_address <= read_bin;
        end
    end

    // Capture the read data at the macro pins
    wire [15:0] macro_read_data;
    wire        read_data_clk;
    reg  [15:0] read_data;

    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (in_reset | read_valid),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 16'd0;
        end else begin
            read_data <= macro_read_data;
        end
    end

    // Modify the count and write it back through port B
    reg       modify_valid;
    reg       modify_side;
    reg       modify_forward;
    reg [8:0] modify_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            modify_valid <= 1'b0;
            modify_side <= 1'b0;
            modify_forward <= 1'b0;
            modify_address <= 9'd0;
        end else begin
            modify_valid <= read_valid;
            modify_side <= read_side;
            modify_forward <= read_valid & ~clear_pending;
            modify_address <= read_address;
        end
    end

    // Keep the written entries, newest first, for forwarding
    reg        newer_forward;
    reg [8:0]  newer_address;
    reg [15:0] newer_count;
    reg [15:0] older_count;

    // Compare bins a cycle early so that the modify stage only multiplexes.
    // The stage 1 read meets the entry now in stage 2 one edge later as the
    // newer written entry, and the newer written entry as the older one.
    reg newer_match;
    reg older_match;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newer_match <= 1'b0;
            older_match <= 1'b0;
        end else begin
            newer_match <= read_valid & modify_forward & ~clear_pending & (read_address == modify_address);
            older_match <= read_valid & newer_forward & ~clear_pending & (read_address == newer_address);
        end
    end

    // Take the newest pending count in place of the macro data
    wire [15:0] current_count = newer_match ? newer_count : (older_match ? older_count : read_data);
    wire [15:0] next_count = modify_side ? 16'd0 : ((current_count == COUNT_MAX) ? COUNT_MAX : current_count + 16'd1);

    assign side_data_valid = modify_valid & modify_side;
    assign side_data = current_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newer_forward <= 1'b0;
            newer_address <= 9'd0;
            newer_count <= 16'd0;
            older_count <= 16'd0;
        end else begin
            newer_forward <= modify_forward & ~clear_pending;
            newer_address <= modify_address;
            newer_count <= next_count;
            older_count <= newer_count;
        end
    end

    // Read through port A and write through port B
    sram_2p_512x16 u_sram (
        .clk          (clk),
        .a_enable     (read_enable),
        .a_address    (read_bin),
        .a_read_data  (macro_read_data),
        .b_enable     (modify_valid),
        .b_address    (modify_address),
        .b_write_data (next_count)
    );

endmodule
