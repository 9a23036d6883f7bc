// Two-port SRAM, 512 x 16

module sram_2p_512x16 (
    input  wire        clk,
    input  wire        a_enable,
    input  wire [8:0]  a_address,
    output wire [15:0] a_read_data,
    input  wire        b_enable,
    input  wire [8:0]  b_address,
    input  wire [15:0] b_write_data
);

    // Read on port A and write on port B; the macro has no collision handling
    wire [15:0] unused_b_read_data;

    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (a_address),
        .A_DIN       (16'b0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_read_data),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'b0),
        .A_BIST_DIN  (16'b0),
        .A_BIST_BM   (16'b0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (b_address),
        .B_DIN       (b_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_b_read_data),
        .B_BM        ({16{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'b0),
        .B_BIST_DIN  (16'b0),
        .B_BIST_BM   (16'b0)
    );

endmodule
