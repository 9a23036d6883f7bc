// Input pad

module pad_input (
    input  wire pad,
    output wire to_core
);

    // Pass the pad through a wire, because the kit's model declares this pin inout and a simulator
    // refuses an input port wired straight to it
    wire pad_pin;

    assign pad_pin = pad;

    // Leave out the supply pins, which the layout's global connection joins to the rings by name
    (* keep *)
    sg13g2_IOPadIn u_pad (
        .pad   (pad_pin),
        .p2c   (to_core)
    );

endmodule
