// Core supply pad, VDD

(* keep *)
module pad_supply_vdd;

    // Leave out the supply pins, which the layout's global connection joins to the rings by name
    (* keep *)
    sg13g2_IOPadVdd u_pad ();

endmodule
