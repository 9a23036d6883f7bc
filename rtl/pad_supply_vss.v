// Core ground pad, VSS

(* keep *)
module pad_supply_vss;

    // Leave out the supply pins, which the layout's global connection joins to the rings by name
    (* keep *)
    sg13g2_IOPadVss u_pad ();

endmodule
