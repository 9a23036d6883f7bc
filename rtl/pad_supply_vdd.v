// Core supply pad, VDD

(* keep *)
module pad_supply_vdd;

    // Leave the supply pins open, because the layout's global connection joins them to the rings by name
    (* keep *)
    sg13g2_IOPadVdd u_pad (
        .iovdd (),
        .iovss (),
        .vdd   (),
        .vss   ()
    );

endmodule
