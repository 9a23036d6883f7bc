Delay-line taps removed at the floorplan
========================================

The first floorplan of the chip stopped in macro placement, where the delay-line script looks up
each tap by name::

    [ERROR FLW-0921] Tap u_core.channel[0].u_lead_line.tap[0].u_delay is not in the netlist.

The flow's floorplan step runs a timing repair that begins by removing buffers. It took every
``sg13g2_dlygate4sd2_1`` and most ``sg13g2_buf_1`` of the 16 lines for buffers::

    [INFO RSZ-0059] Removed 2386 buffers.
    [INFO RSZ-0040] Inserted 1315 buffers.

A line without its taps has no delay, so the fine codes would mean nothing.

The fix is ``flow/protect.tcl``, run before the floorplan step, which marks the 2,048 tap cells and
the delay cell in the ``ul_clk`` path as do-not-touch. The same repair then removed 422 buffers,
none of them in a line.

=======================  ==========  =========
Figure                   Before      After
=======================  ==========  =========
Delay cells in the lines 0 of 1,024  1,024
Buffers in the lines     88 of 1,024 1,024
Floorplan                failed      complete
=======================  ==========  =========

The run used an early netlist of the chip with its final ports, pads, SRAMs and delay lines, taken
while the rest of the RTL was being written.
