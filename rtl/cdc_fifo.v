// Asynchronous FIFO

module cdc_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output reg              rd_valid,
    output reg  [WIDTH-1:0] rd_data,
    input  wire             rd_ready
);

    function integer address_bits;
        input integer depth;
        integer remaining;
        begin
            address_bits = 0;
            for (remaining = depth - 1; remaining > 0; remaining = remaining >> 1)
                address_bits = address_bits + 1;
        end
    endfunction

    localparam ADDRESS_BITS = address_bits(DEPTH);

    function [ADDRESS_BITS:0] gray_to_binary;
        input [ADDRESS_BITS:0] gray;
        integer bit_index;
        begin
            gray_to_binary[ADDRESS_BITS] = gray[ADDRESS_BITS];
            for (bit_index = ADDRESS_BITS - 1; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // Write pointer
    reg  [ADDRESS_BITS:0] write_binary;
    reg  [ADDRESS_BITS:0] write_gray;
    wire [ADDRESS_BITS:0] read_gray_synced;
    wire [ADDRESS_BITS:0] read_binary_synced = gray_to_binary(read_gray_synced);
    wire [ADDRESS_BITS:0] write_binary_next = write_binary + 1'b1;
    wire [ADDRESS_BITS-1:0] write_address = write_binary[ADDRESS_BITS-1:0];

    wire write_wrapped = write_binary[ADDRESS_BITS] != read_binary_synced[ADDRESS_BITS];
    wire write_full = write_wrapped && (write_address == read_binary_synced[ADDRESS_BITS-1:0]);
    wire write_enable = wr_valid && !write_full;

    assign wr_ready = !write_full;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_binary <= {(ADDRESS_BITS + 1){1'b0}};
            write_gray <= {(ADDRESS_BITS + 1){1'b0}};
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Storage
    wire [DEPTH*WIDTH-1:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
            localparam [ADDRESS_BITS-1:0] SLOT_ADDRESS = entry;
            reg [WIDTH-1:0] word;

            always @(posedge wr_clk or negedge wr_rst_n) begin
                if (!wr_rst_n)
                    word <= {WIDTH{1'b0}};
                else if (write_enable && write_address == SLOT_ADDRESS)
                    word <= wr_data;
            end

            assign storage[entry*WIDTH +: WIDTH] = word;
        end
    endgenerate

    // Read pointer and output register
    reg  [ADDRESS_BITS:0] read_binary;
    reg  [ADDRESS_BITS:0] read_gray;
    wire [ADDRESS_BITS:0] write_gray_synced;
    wire [ADDRESS_BITS:0] read_binary_next = read_binary + 1'b1;
    wire [ADDRESS_BITS-1:0] read_address = read_binary[ADDRESS_BITS-1:0];

    // Cross the pointers
    synchronizer #(
        .WIDTH (ADDRESS_BITS + 1)
    ) u_write_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    synchronizer #(
        .WIDTH (ADDRESS_BITS + 1)
    ) u_read_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // Advance the read pointer
    wire read_empty = read_gray == write_gray_synced;
    wire read_load = !read_empty && (!rd_valid || rd_ready);

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_binary <= {(ADDRESS_BITS + 1){1'b0}};
            read_gray <= {(ADDRESS_BITS + 1){1'b0}};
        end else if (read_load) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // Load the output register only from a word that the synchronized write pointer has released
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_valid <= 1'b0;
            rd_data <= {WIDTH{1'b0}};
        end else if (read_load) begin
            rd_valid <= 1'b1;
            rd_data <= storage[read_address*WIDTH +: WIDTH];
        end else if (rd_ready) begin
            rd_valid <= 1'b0;
        end
    end

endmodule
