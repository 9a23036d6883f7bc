// I/O supply pad, IOVDD

(* keep *)
module pad_supply_iovdd;

    // Leave the supply pins open, because the layout's global connection joins them to the rings by name
    (* keep *)
    sg13g2_IOPadIOVdd u_pad (
        .iovdd (),
        .iovss (),
        .vdd   (),
        .vss   ()
    );

endmodule
