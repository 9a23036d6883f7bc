Timing repair after placement
=============================

The flow's placement stage sizes cells for slew and capacitance but does not repair timing. On the
early netlist the worst core path, from an event FIFO's fill count into the arbiter, missed by
1.22 ns: weak gates drove long wires (a ``sg13g2_nand4_1`` into 105 fF with a 1.9 ns slew).

``flow/repair_placed.tcl`` now runs a setup repair after the flow's design repair and before
legalization. Hold is left to the clock tree. The core group then met with 0.46 ns to spare.

===================  ======  ======
Figure               Before  After
===================  ======  ======
core_clk WNS (ns)    -1.221  +0.464
===================  ======  ======
