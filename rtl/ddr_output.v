// Double data rate output

module ddr_output (
    input  wire clk,
    input  wire rst_n,
    input  wire rise_d,
    input  wire fall_d,
    output wire q
);

    reg rise_hold;
    reg fall_hold;

    // Load each half on the edge that deselects it, so that the mux never passes a flop while it changes.
    // A bit registered on a rising edge leaves on the next rising edge (rise_d) and the falling edge after it (fall_d).
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n)
            rise_hold <= 1'b0;
        else
            rise_hold <= rise_d;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fall_hold <= 1'b0;
        else
            fall_hold <= fall_d;
    end

    // Select by the clock itself
    sg13g2_mux2_2 u_mux (
        .A0 (fall_hold),
        .A1 (rise_hold),
        .S  (clk),
        .X  (q)
    );

endmodule
