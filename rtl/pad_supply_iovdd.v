// I/O supply pad, IOVDD

(* keep *)
module pad_supply_iovdd;

    // Leave out the supply pins, which the layout's global connection joins to the rings by name
    (* keep *)
    sg13g2_IOPadIOVdd u_pad ();

endmodule
