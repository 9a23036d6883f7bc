Routed chip, fill and density
=============================

This run took the chip from the RTL through ``make final``: the clock-tree stage, global route,
detailed route, extraction, timing of both modes at both corners, the GDS with seal ring and
fill, and the checks of the keep-out and of the kit's density rules.

The first GDS failed the keep-out check. Cells in the rows that ended at the keep-out's west
edge reached into it with their wells and implants::

    CHECK FAIL: 159 shapes on layer 14/0 in the keep-out
    CHECK FAIL: 80 shapes on layer 31/0 in the keep-out

The NWell shapes stood 0.24 um inside. The rows now stop 2 um short of the keep-out
(``flow/rows.tcl``), and the check counts the area of each layer inside the box rather than
bounding boxes, so a shape that only touches its edge does not count.

The first fill left two density rules broken::

    GatPoly    Density % =  9.94%  [Min = 15.00%]
    Metal2     Density % = 30.10%  [Min = 35.00%]

Activ fill may only go where no cell stands, since each cell's Activ, GatPoly and wells are its
own, and that is about 15% of the die. The Activ tiles now carry two GatPoly bars each, across
the tile with 0.4 um end caps, and GatPoly squares fill what the tiles leave. Metal2, whose
upright routes leave the narrowest gaps, takes tiles 0.5 um from drawn metal in three sizes.

=======================  ===========  ===========
Figure                   First fill   Last fill
=======================  ===========  ===========
Activ density            38.62%       38.07%
GatPoly density          9.94%        15.62%
Metal1 density           37.62%       37.72%
Metal2 density           30.10%       35.91%
Metal3 to Metal5         48.6 to 50.6% 50.5 to 53.4%
Density markers          11           0
Shapes in the keep-out   240          0
=======================  ===========  ===========

The fill runs in KLayout in about 2.5 minutes and the kit's density deck in about 11. GatPoly and
Metal2 pass by 0.6 and 0.9 points, so a larger core area of cells would need the fill looked at
again. The full DRC and LVS decks were not run here.

Timing of this run, each mode and corner in a session of its own on its extracted
parasitics, after the ECO stage (``make final``):

==================  ==============  ==============  ==================
Mode and corner     Worst setup     Worst hold      Uplink window
==================  ==============  ==============  ==================
func, slow          met (0 TNS)     +0.071          +0.095 / +0.071
func, fast          met (0 TNS)     +0.085          +0.316 / +0.320
shift, slow         met (0 TNS)     +0.293          not timed in shift
shift, fast         met (0 TNS)     +0.085          not timed in shift
==================  ==============  ==============  ==================

The worst setup path of the functional mode is the scan lockup latch of the link domain, which
borrows time and reads a slack of exactly zero. Clock figures of the routed trees (``make
final``, ``flow/clock_report.tcl``):

======================================  ==============  ==============
Figure                                  slow            fast
======================================  ==============  ==============
core_clk insertion from the pin (ns)    1.804 to 2.025  0.720 to 0.799
core_clk skew (ns)                      0.221           0.079
Worst sample-rank skew of a line (ps)   10.5            4.5
SRAM clock ahead of its read regs (ns)  0.474           0.189
Downlink capture flops (ns)             0.857 to 0.947  0.349 to 0.380
Uplink data mux selects, skew (ps)      48.5            8.8
======================================  ==============  ==============

The shortest line at the fast corner on extracted parasitics is 10.03 ns, against the 8.95 ns
that the specification asks (the project's line-delay check). The sign-off command's slack,
electrical and clock checks passed on the layout before the walk table moved, with a worst hold
slack of 0.047 ns. Global routing left no overflow (``10_global_route_overflow``).

This run's pictures of the routed chip and its global routing congestion, drawn by OpenROAD's own global route of
the placed tree with the flow's reservations, have since been replaced in ``runs/`` by those of later runs.

Later runs moved the port pins and changed the clock tree (``13_signoff_findings``), which holds
the figures of the last layout.
