// Uplink transmitter

module link_tx (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        word_valid,
    output wire        word_ready,
    input  wire [15:0] word_data,
    input  wire        word_last,
    output wire        link_ready,
    input  wire        link_clk,
    input  wire        link_rst_n,
    output wire [7:0]  ul_data,
    output wire        ul_frame,
    output wire        ul_clk
);

    localparam FIFO_DEPTH = 4;

    function [31:0] crc32_next;
        input [31:0] state;
        input [15:0] data;
        integer bit_index;
        begin
            crc32_next = state;
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
                if (crc32_next[31] ^ data[bit_index])
                    crc32_next = {crc32_next[30:0], 1'b0} ^ 32'h04C11DB7;
                else
                    crc32_next = {crc32_next[30:0], 1'b0};
            end
        end
    endfunction

    // See the link reset from the core domain
    synchronizer #(
        .WIDTH (1)
    ) u_link_reset_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (link_rst_n),
        .q     (link_ready)
    );

    // Accept frame words, then append the two CRC words
    reg  [31:0] crc;
    reg         crc_high_pending;
    reg         crc_low_pending;
    wire        fifo_ready;
    wire        crc_pending = crc_high_pending || crc_low_pending;
    wire [31:0] crc_final = ~crc;

    assign word_ready = link_ready && fifo_ready && !crc_pending;

    wire        word_accept = word_valid && word_ready;
    wire        crc_word_sent = crc_pending && link_ready && fifo_ready;
    wire        fifo_valid = link_ready && (crc_pending || word_valid);
    wire [15:0] fifo_data = crc_high_pending ? crc_final[31:16] : crc_low_pending ? crc_final[15:0] : word_data;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            crc <= 32'hFFFFFFFF;
            crc_high_pending <= 1'b0;
            crc_low_pending <= 1'b0;
        end else begin
            if (word_accept)
                crc <= crc32_next(crc, word_data);
            else if (crc_low_pending && crc_word_sent)
                crc <= 32'hFFFFFFFF;
            if (word_accept && word_last)
                crc_high_pending <= 1'b1;
            else if (crc_high_pending && crc_word_sent)
                crc_high_pending <= 1'b0;
            if (crc_high_pending && crc_word_sent)
                crc_low_pending <= 1'b1;
            else if (crc_low_pending && crc_word_sent)
                crc_low_pending <= 1'b0;
        end
    end

    // Cross to the link domain, one word each link cycle
    wire        link_word_valid;
    wire [15:0] link_word;

    cdc_fifo #(
        .WIDTH (16),
        .DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .wr_clk   (core_clk),
        .wr_rst_n (core_rst_n),
        .wr_valid (fifo_valid),
        .wr_data  (fifo_data),
        .wr_ready (fifo_ready),
        .rd_clk   (link_clk),
        .rd_rst_n (link_rst_n),
        .rd_valid (link_word_valid),
        .rd_data  (link_word),
        .rd_ready (1'b1)
    );

    // Send the high byte while link_clk is high and the low byte while it is low
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : data_output
            ddr_output u_output (
                .clk    (link_clk),
                .rst_n  (link_rst_n),
                .rise_d (link_word[lane + 8]),
                .fall_d (link_word[lane]),
                .q      (ul_data[lane])
            );
        end
    endgenerate

    ddr_output u_frame_output (
        .clk    (link_clk),
        .rst_n  (link_rst_n),
        .rise_d (link_word_valid),
        .fall_d (link_word_valid),
        .q      (ul_frame)
    );

    // Forward the clock through a matching cell, so that it leaves like the data
    wire forwarded_clock;

    ddr_output u_clock_output (
        .clk    (link_clk),
        .rst_n  (link_rst_n),
        .rise_d (1'b1),
        .fall_d (1'b0),
        .q      (forwarded_clock)
    );

    // Delay the forwarded clock to centre the data window at the pads. The cell must survive synthesis.
    sg13g2_dlygate4sd1_1 u_ul_clk_delay (
        .A (forwarded_clock),
        .X (ul_clk)
    );

endmodule
