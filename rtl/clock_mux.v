// Clock multiplexer

module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk
);

    // Use a kit cell, so that the constraints find one fixed pin for each clock
    sg13g2_mux2_2 u_mux (
        .A0 (clk0),
        .A1 (clk1),
        .S  (select),
        .X  (clk)
    );

endmodule
