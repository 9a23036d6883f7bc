Uplink output cells and the forwarded clock
===========================================

To see the uplink window before the clock-tree stage exists, a trial tree was built on the placed
design with the flow's own clock-tree step (leaves of 8, no timing repair) and timed with
propagated clocks at the slow corner. The window failed on both sides::

    ul_data[0] (output)                    17.35   18.76   -1.42 (VIOLATED)
    ul_data[6] (output)                     7.64    5.76   -1.88 (VIOLATED)

Two causes were found. The DDR output muxes stood about 500 um from their pads, pulled north by
the uplink FIFO, and the weak delay cell behind ``ul_clk`` drove its pad over 330 um. And the
timer took the select arc of the forwarded clock's DDR mux for non-unate, because its inputs come
from flops, so it derived the rising edge of ``ul_clk`` from the falling edge of ``link_clk``
(7.65 ns after the edge, where the rising front reaches the pad after 5.72 to 6.43 ns).

``flow/port_cells.tcl`` now finds each uplink output cell and each downlink capture flop from its
pad's net and fixes it beside the pad; the tables moved down by a 30 um strip that holds the
capture flops. The functional constraints hold the two inputs of the forwarded clock's mux at the
1 and 0 that they keep out of reset, which leaves the upright arc alone.

==============================  ==========  ===============  ====================
Uplink on a trial tree (ns)     Cells far   Cells at pads    And ul_clk upright
==============================  ==========  ===============  ====================
Setup slack                     -1.42       -1.18            -0.33
Hold slack                      -1.88       -1.46            -0.24
==============================  ==========  ===============  ====================

The last two columns were timed on one tree. The window is not closed. The trial tree was not
balanced (1.09 ns of skew on ``core_clk``), and the remaining miss is the spread between early and
late arrivals of clock and data through the pads, which the clock-tree stage has to even out on one
balanced branch. Placement figures after
the change: core_clk WNS +0.885 ns, hold -0.547 ns before the tree.
