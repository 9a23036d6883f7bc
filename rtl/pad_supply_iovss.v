// I/O ground pad, IOVSS

(* keep *)
module pad_supply_iovss;

    // Leave the supply pins open, because the layout's global connection joins them to the rings by name
    (* keep *)
    sg13g2_IOPadIOVss u_pad (
        .iovdd (),
        .iovss (),
        .vdd   (),
        .vss   ()
    );

endmodule
