Sign-off findings on the routed chip
====================================

The first sign-off run of the routed chip, and a later run of its timing, electrical, clock,
routing and antenna checks alone, found five faults of the layout flow:

* The netlist written from the layout gave two kinds of inserted cells the names of their own
  output nets: the buffers of the ``scan_en`` tree and the buffer that drives the ``ul_clk``
  pad. A Verilog reader stops at the clash, so the netlist checks could not run, and 887 nets of
  the tree had no parasitics under the names that sign-off looked up. Every new net is now named
  after its cell with ``_out`` (``flow/scan_enable_tree.tcl``, ``flow/clock_adjust.tcl``,
  ``flow/uplink_centre.tcl``).
* The 40 signal ports had their pins on TopMetal2 over the bond pads, where the bond pad
  placement puts them, and sign-off allows no signal above Metal5. Each signal port's pin is now
  drawn on the bond pad's Metal5 (``flow/pad_ring.tcl``); the bond pad carries every metal layer
  under the same outline, and the supplies keep TopMetal2.
* The deck's extra rules found 97 places where metal fill tiles stood under 0.42 um apart
  (M2Fil.b 59, M3Fil.b 32, M4Fil.b 2, M5Fil.b 4), at coordinates off every tile grid. The fill
  aligns its tiles polygon by polygon, so tiles of two neighbouring free polygons could come
  closer than the space. Aligning every tile to one grid for the die cost Metal2 3 points of
  density (from 18.1% to 14.8% of the die in fill, which would leave it under its 35%), so the
  fill keeps its alignment and removes one tile of each pair that comes too close, and stops if
  any pair is left (``flow/fill.py``): 113 tiles on Metal2, 46 on Metal3, 4 on Metal4 and 1 on
  Metal5, against the deck's 97 markers. A check of the filled GDS then found no pair of fill
  tiles under 0.42 um on Metal1 to Metal5 or Activ, nor under 0.8 um on GatPoly.
* Nine clock gates' test-enable pins, far apart in the bank area, saw a slew of 2.73 ns against
  the limit of 2.51 ns, and the flow's repairs leave the net alone because ``scan_en`` is constant
  in both modes. The tree had taken over only the pins behind repair buffers: repair had also
  strung pairs of inverters, and 5,600 of the 7,328 pins stayed behind them on the old chains.
  The tree now follows buffers and inverters alike, with the phase of each pin, replaces all 1,490
  of them, and sizes each of its buffers by the span of its pins (``sg13g2_buf_2`` under 100 um,
  up to ``sg13g2_buf_16`` over 600 um).
* The check of port-register skew, listed as open, passed once the link's pad registers were
  given their offset in the sign-off configuration; that entry of the open list can go.

The slack, electrical and clock checks had passed on the layout before (worst hold slack
0.047 ns). The run with these fixes cost the uplink window its margin at the slow corner. With
the port pins on Metal5 the extraction now counts the bond pads' metal on each port net, 0.39 pF
against 0.02 pF before, which is real: the board's ``sg13g2_buf_4`` drives it ahead of every
input pad, so the ``dl_clk`` and ``core_clk`` pads take 0.45 ns longer at the slow corner, and
every output pad drives it beside its 10 pF. The window's spread grew by about 0.1 ns, as the
on-chip variation of the longer input pad and the output pads' larger spread add on both sides:

==========================  ==============  ==============
Figure, slow corner          TopMetal2 pins  Metal5 pins
==========================  ==============  ==============
Port net capacitance (pF)    0.023           0.389
core_clk insertion (ns)      1.97 to 2.56    2.42 to 3.01
Uplink window setup (ns)     +0.099          +0.010
Uplink window hold (ns)      +0.041          -0.015
==========================  ==============  ==============

Both columns are the same routed layout, its pins drawn on the one layer or the other. The ECO
stage found no size of the forwarded clock's cells or of the data muxes' leaves that shares
less than 0.03 ns of window; it needs about 0.05 ns more spread, which the layout cannot give.
A 16 mA pad for ``ul_clk`` alone (about 0.07 ns) or a smaller spread of the 30 mA pads would,
and both are changes to the RTL. The fast corner keeps +0.287 and +0.277 ns.

The same run's clock tree came out with 0.59 ns of ``core_clk`` skew at the slow corner, against
0.22 ns in the runs before, its latest registers the uplink FIFO's write slots. Their path from
the pad ran through a ``sg13g2_buf_2`` of the builder's that drove two long branches, 900 um in
all, towards the east side. The builder now takes buffers of drive 4, 8 and 16 only
(``tools/tools.mk``).

In the last run, with those buffers, the ECO stage also sized two leaves of the uplink branch
(``sg13g2_buf_8`` for two that drive data muxes) and met the window at both corners:

==================================  ==============  ==============
Figure                              Skew at 0.59    Last run
==================================  ==============  ==============
core_clk skew, slow / fast (ns)     0.594 / 0.193   0.265 / 0.095
core_clk insertion, slow (ns)       2.42 to 3.01    2.13 to 2.39
SRAM lead, slow / fast (ns)         0.043 / 0.018   0.396 / 0.151
Uplink window, slow (ns)            +0.010 / -0.015 +0.009 / +0.001
Uplink window, fast (ns)            +0.287 / +0.277 +0.282 / +0.295
Worst hold, all modes (ns)          -0.015          +0.001
==================================  ==============  ==============

The slow corner's window now holds 0.01 ns in all by the flow's own extraction, so it is met
but has no margin; the sign-off command's extraction of the port nets read 0.04 ns more on the
previous run. Placement estimates after the tree put one SRAM clock 0.04 ns after its read
registers at the fast corner, where the routed layout has it 0.15 ns ahead, so the clock
stage reports its figures and ``make final`` holds the routed trees to the targets.

The sign-off command's slack, electrical, clock, routing and antenna checks were run again on
this layout. Slack, electrical and antenna passed, with a worst hold slack of 0.027 ns, and the
clock and routing checks failed only on their open-list entries for port-register skew and the
top layer, under which nothing fails any more. Its own extraction of the port nets gives the
uplink window more than the flow's does, so the flow's -0.015 ns at the slow corner is the
stricter figure. The netlist written from the layout now reads in Yosys without error; the
netlist checks themselves were not run here.

On the last layout the sign-off command's slack, electrical and antenna checks passed, with a
worst hold slack of 0.047 ns by its own extraction, and the clock and routing checks failed only
on the same two open-list entries, under which nothing fails.
