Runs
====

``runs.csv`` has one row for each run that decided something, and each row has its record here.
Up to run 07 the figures are those of ``make place``, in the functional mode at the slow corner
with ideal clocks:

* WNS and TNS cover every path group but ``ul_clk``, which is ideal until the clock tree is built
  and is judged after it. A positive worst slack is written as 0.
* Hold is the worst hold slack before the tree, which hold repair after the tree will close.
* Overflow is the final overflow of global placement. No run has been routed yet, so no DRC count
  is given.
* Area is the standard-cell area after placement and its repair, without the SRAMs and pads.

From run 08 on, rows of stage ``final`` give the figures of ``make final``: the routed layout with
extracted parasitics, each mode and corner timed in a session of its own. WNS and TNS are the
worst setup slack and its total over both modes at the slow corner, and hold is the worst hold
slack over both modes and both corners, the uplink window included. Overflow is the final
overflow of global routing against the adjusted capacity, and the DRC count is the detailed
router's markers. Rows of stage ``cts`` are timed with placement estimates after the tree.

Runs 01 to 03 used an early netlist of the chip with its final ports, pads, SRAMs and delay lines,
taken while the rest of the RTL was being written; from run 04 on, the runs used the RTL itself.

The pictures are drawn by ``make pictures`` in run 38 (commit 886764e), the frozen die of release 3.2, and
``place_compact.png``, ``route_compact.png`` and ``congestion_compact.png`` by ``make DIE=compact pictures`` in the
same run, the compact die at 70%. The placement, clock and congestion pictures are scaled to 480 pixels a side.
``compact_60_congestion.png``, ``compact_65_congestion.png`` and ``compact_70_congestion.png`` are drawn by ``make
DIE=compact pictures`` in the trials of run 28.
``place.png`` shows the placed chip, its cells coloured by unit: delay lines, front ends, FIFOs, arbiter,
correction pipeline, histogram banks, calibration and link each in their own colour, with the register file and
acquisition control in grey and named. ``clock.png`` shows the clock nets after the tree is built, coloured by
kind: the core_clk tree, its leaf nets, the 16 delay-line sample branches, the SRAM branches and the link_clk tree.
``route.png`` shows the routed chip without its supply grid. ``congestion.png`` shows the global routing congestion
over the macros and pads; in run 10 the congestion beside the walk table and between the bank columns decided the two floorplan
changes there. ``eco_area.png`` is drawn by ``make eco-picture`` in run 19 (commit
6e00988) and shows the 40 um around the ECO's gate, the gate in green and its three nets in yellow.
``eco2_area.png`` and ``eco2_<spare>.png`` are drawn by ``make eco-picture`` in run 26 (commit d1c24e1): the cells
of every net that release 2.1's ECO routes again, and 60 um around each spare that it uses, the spares in green and
the nets in yellow.

Rows of stage ``signoff`` give the sign-off command's figures for a whole ``make signoff`` from a
clean checkout, with its verdict in the stage column and the DRC count of the kit's deck.
``signoff.csv`` is written by that command's ``--record`` option from the run of commit bd67d61,
and every later run is held to it. Its ``tdc_chip_eco1`` rows were written by a run of the ECO's
checks with ``--record`` on the layout that run 19 then rebuilt. Its ``tdc_chip_eco2`` and ``tdc_chip_133_eco2`` rows were
written by run 26. Its rows of the four levels come from run 33 for the bench figures and from run 35 on release
3.2's layouts for size, placement, routing, power, slack, constrained and exceptions, and the compact levels' rows
of those checks again from run 36's compact layout.
