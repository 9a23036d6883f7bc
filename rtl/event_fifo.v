// Channel event FIFO

module event_fifo #(
    parameter DEPTH = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear_counters,
    input  wire        push,
    input  wire [37:0] push_data,
    input  wire        pop,
    output wire [37:0] head,
    output wire        not_empty,
    output reg  [15:0] overflow_count
);

    localparam INDEX_BITS = (DEPTH > 4) ? 3 : ((DEPTH > 2) ? 2 : 1);
    localparam integer LAST_ENTRY = DEPTH - 1;
    localparam [INDEX_BITS-1:0] LAST = LAST_ENTRY[INDEX_BITS-1:0];
    localparam [3:0]  FULL = DEPTH[3:0];
    localparam [15:0] COUNT_MAX = 16'hFFFF;

    genvar entry;

    reg [INDEX_BITS-1:0] write_index;
    reg [INDEX_BITS-1:0] read_index;
    reg [3:0]            fill;

    // Drop a push while full, even in a cycle that pops an entry
    wire full = fill == FULL;
    wire write = push & ~full;
    wire overflow = push & full;
    wire read = pop & not_empty;

    assign not_empty = fill != 4'd0;

    // Advance the pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= {INDEX_BITS{1'b0}};
        end else if (write) begin
            write_index <= (write_index == LAST) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= {INDEX_BITS{1'b0}};
        end else if (read) begin
            read_index <= (read_index == LAST) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
        end
    end

    // Track the fill level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 4'd0;
        end else if (write && !read) begin
            fill <= fill + 4'd1;
        end else if (read && !write) begin
            fill <= fill - 4'd1;
        end
    end

    // Store each entry behind its own clock gate
    wire [37:0] stored [0:DEPTH-1];

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
            localparam [INDEX_BITS-1:0] INDEX = entry;

            wire       gated_clk;
            reg [37:0] data;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (write && write_index == INDEX),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    data <= 38'b0;
                end else begin
                    data <= push_data;
                end
            end

            assign stored[entry] = data;
        end
    endgenerate

    assign head = stored[read_index];

    // Count dropped pushes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_count <= 16'b0;
        end else if (clear_counters) begin
            overflow_count <= 16'b0;
        end else if (overflow && overflow_count != COUNT_MAX) begin
            overflow_count <= overflow_count + 16'd1;
        end
    end

endmodule
