// Output pad, 30 mA

module pad_output_30ma (
    input  wire from_core,
    output wire pad
);

    // Leave out the supply pins, which the layout's global connection joins to the rings by name
    (* keep *)
    sg13g2_IOPadOut30mA u_pad (
        .pad   (pad),
        .c2p   (from_core)
    );

endmodule
