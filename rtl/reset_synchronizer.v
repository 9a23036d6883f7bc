// Reset synchronizer

module reset_synchronizer (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg first_stage;
    reg second_stage;

    // Assert at once, release on the second clock edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Pass the raw reset in test mode so that scan controls it directly. A kit mux keeps the bypass one
    // cell with test_mode on its select, so that synthesis cannot merge the raw reset into later logic.
    sg13g2_mux2_1 u_bypass (
        .A0 (second_stage),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (sync_rst_n)
    );

endmodule
