Placement repair on the full RTL
================================

The first placement of the complete RTL met every group but one core path, from the acquisition
state register into its wait counter, at -0.435 ns::

    3    0.164    2.110    1.963    5.468 ^ _38473_/Y (sg13g2_nor2_1)
    ...                                     -0.435   slack (VIOLATED)

The repair log shows why it stopped there. It works from the worst end, and the worst ends were
the uplink ports at -7.68 ns::

    [INFO RSZ-9934] A few ends lie far behind all others; they were set apart, so that the others could meet.

Before the clock tree ``ul_clk`` is an ideal clock, while the data that it is compared with already
crosses the ``dl_clk`` pad, the unbuffered link clock net and the output pads. That slack means
nothing until the tree is built. The placement repair now leaves the uplink ports out for its own
run and restores their constraints afterwards, and the placement report shows the ``ul_clk`` group
apart from the WNS and TNS.

=========================  ======  ======
Figure                     Before  After
=========================  ======  ======
core_clk WNS (ns)          -0.435  +0.949
WNS without uplink (ns)    -0.435  0.000
Hold, before the tree (ns) -0.540  -0.399
=========================  ======  ======

The remaining hold misses are SRAM data inputs written from the register file, which hold repair
after the clock tree will pad.
