// Double data rate input

module ddr_input (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output reg  rise_q,
    output reg  fall_q
);

    // Capture on the rising edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rise_q <= 1'b0;
        else
            rise_q <= d;
    end

    // Capture on the falling edge
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n)
            fall_q <= 1'b0;
        else
            fall_q <= d;
    end

endmodule
