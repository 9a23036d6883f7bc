// Core ground pad, VSS

(* keep *)
module pad_supply_vss;

    // Leave the supply pins open, because the layout's global connection joins them to the rings by name
    (* keep *)
    sg13g2_IOPadVss u_pad (
        .iovdd (),
        .iovss (),
        .vdd   (),
        .vss   ()
    );

endmodule
