Hold in scan shift
==================

The first routed chip met setup and hold in the functional mode at both corners, but missed hold
in scan shift, by 0.49 ns at the slow corner and 0.25 ns at the fast one. The worst path ran from
the uplink FIFO's write pointer ``u_core.u_link_tx.u_fifo.write_gray[2]`` into the first stage of
its synchronizer, with the launching clock at 1.50 ns and the capturing one at 2.72 ns; the
report lines are kept with the tools' log excerpts (``tools/log_excerpts.rst``).

In shift, ``test_mode`` clocks the link domain from ``core_clk`` through the link clock mux, so
the link registers sit about 1.2 ns behind the core tree, and the crossing FIFOs' Gray pointers
into their synchronizers become paths on one clock. In the functional mode they cross between
unrelated clocks and have no hold requirement, and the flow's repairs read the functional
constraints alone.

The clock-tree stage now repairs hold once more on the shift constraints alone, at both corners,
in a session of its own (``flow/shift_hold.tcl``), and keeps the new cells from later repairs,
which took them for idle buffers: a first try without that lost them at global route and came
out at -0.84 ns. A second try read the shift constraints over the functional ones, whose cut of
the mux's ``core_clk`` arc left the link domain unclocked in shift and showed no miss at all; the
step now reads the shift constraints alone.

=======================  ======================  ======================
Figure                   Before                  After
=======================  ======================  ======================
Shift hold, slow (ns)    -0.492 (routed)         see runs.csv
Shift hold, fast (ns)    -0.254 (routed)         see runs.csv
Shift hold after the     none                    -0.69 to +0.10, with 54
tree, estimated (ns)                             cells kept
=======================  ======================  ======================
