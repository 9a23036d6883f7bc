// Output pad, 16 mA

module pad_output_16ma (
    input  wire from_core,
    output wire pad
);

    // Leave the supply pins open, because the layout's global connection joins them to the rings by name
    (* keep *)
    sg13g2_IOPadOut16mA u_pad (
        .iovdd (),
        .iovss (),
        .vdd   (),
        .vss   (),
        .pad   (pad),
        .c2p   (from_core)
    );

endmodule
