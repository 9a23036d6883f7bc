// I/O ground pad, IOVSS

(* keep *)
module pad_supply_iovss;

    // Leave out the supply pins, which the layout's global connection joins to the rings by name
    (* keep *)
    sg13g2_IOPadIOVss u_pad ();

endmodule
