Uplink window budget and margin
===============================

After the routed ECO the uplink window closed at the slow corner with almost nothing to spare,
+0.009 ns of setup and +0.001 ns of hold in the final timing. To see where the 1.9 ns between the
two sides goes, ``make uplink-budget`` times the worst setup port and the worst hold port on the
final layout, one corner per session, and splits the arrival of data and of ``ul_clk`` into
segments. Each segment is given without derates, and the on-chip variation of data and clock is
given beside it. The segments must add up to the timer's slack, or the script fails. Before the
changes below, the slow corner read::

    Uplink budget: slow setup window 1.000, uncertainty 0.050, data after clock 0.205, OCV 0.736, slack 0.009 ns (timer 0.009)
    Uplink budget: slow hold window 1.000, uncertainty 0.050, clock after data 0.315, OCV 0.633, slack 0.001 ns (timer 0.001)

Where the window goes
---------------------

The two 30 mA pads into 10 pF take most of it. Their rising edge is about 0.2 ns slower than their
falling edge, which setup (data rising against ``ul_clk`` falling) and hold (``ul_clk`` rising
against data falling) each pay once, and 5% variation on about 4 ns of pad costs 0.4 ns on each
side. Together that is 1.26 ns of the 1.9 ns at the slow corner.

Most of the rest is variation on the path that data and clock share. The timer derates the early
and the late arrival of the same dl_clk edge through the board driver, the dl_clk pad, the link
clock mux and the common part of the tree, and gives no reconvergence credit for a clock that is
data. That shared path cost 0.26 ns of setup and 0.17 ns of hold. It is set by its delay, so the
part that the layout can shorten is the tree. On the builder's tree the DDR selects sat five
buffer levels below the link clock mux, and the forwarded clock's select was taken two levels up.

Two smaller items were found. The builder had left a ``sg13g2_buf_4`` between the dl_clk pad and
the link clock mux, which the earlier clean-up of that connection did not remove, since it only
looked for inverter pairs. The data DDR muxes drove their pads directly, so the pads' 37 fF
inputs rose in 0.21 ns, where the ``ul_clk`` pad has a buffer of its own. The 30 mA pad's rising
delay grows with its input slew, which put data rising late 0.05 ns behind the clock's rising
edge through the same pad kind.

Fixes
-----

The clock adjustments after the tree now make three changes:

* the link clock mux takes dl_clk from the pad net through no buffer or inverter pair;
* the ten DDR selects move off the builder's leaves onto a branch of their own, a
  ``sg13g2_buf_16`` beside the link clock mux and another amid the DDR cells on the east edge. The
  DDR flops stay on the leaves, and each select switches ahead of its flops' clock, which is the
  safe order. The least lead, early clock against late select, is 0.04 ns at the slow corner and
  0.01 ns at the fast one, before the flops' clock-to-output;
* each data pad is driven by a ``sg13g2_buf_8`` beside its DDR cell, as the ``ul_clk`` pad is.

The centring step then takes the forwarded clock's select from the net above the uplink branch
buffer, and the ECO finds no size change that helps::

    Uplink centre: ul_clk mux select 1 levels up
    ECO: routed window at the slow corner, setup 0.072 ns, hold 0.065 ns
    ECO: no change
    Clock: slow link_clk at the 9 uplink data muxes 1.555 to 1.565 ns, skew 9.4 ps

Results
-------

Uplink window slack (ns) in the final timing after the routed ECO, each corner on its own
parasitics. The middle column holds the first two fixes, and the last column all three:

===========  ===========  ==================  =====================
Corner/side  Before       Uplink branch       With data pad buffers
===========  ===========  ==================  =====================
slow setup   +0.009       +0.040              +0.073
slow hold    +0.001       +0.035              +0.065
fast setup   +0.282       +0.293              +0.312
fast hold    +0.295       +0.306              +0.305
===========  ===========  ==================  =====================

Budget at the slow corner before and after, in ns. Data and clock are given without derates, and
the variation column is that of data and clock together:

====================  ======  ======  ======  ======  ======  ======
Setup, slow           Before                  After
--------------------  ----------------------  ----------------------
Segment               Data    Clock   OCV     Data    Clock   OCV
====================  ======  ======  ======  ======  ======  ======
Board and dl_clk pad  1.754   1.688   0.172   1.751   1.686   0.172
Link clock mux        0.387   0.387   0.038   0.330   0.330   0.032
Shared tree           0.523   0.523   0.052   0.179   0.179   0.018
Own branch            0.271   0.111   0.020   0.270   0.063   0.016
DDR select S to X     0.326   0.202   0.026   0.253   0.254   0.026
Delay cell            0       0.260   0.013   0       0.289   0.014
Pad buffer            0       0.136   0.007   0.143   0.145   0.014
Pad into 10 pF        4.198   3.945   0.407   4.144   3.945   0.404
Slack                 +0.009                  +0.073
====================  ======  ======  ======  ======  ======  ======

====================  ======  ======  ======  ======  ======  ======
Hold, slow            Before                  After
--------------------  ----------------------  ----------------------
Segment               Data    Clock   OCV     Data    Clock   OCV
====================  ======  ======  ======  ======  ======  ======
Board and dl_clk pad  0.812   0.866   0.084   0.810   0.864   0.084
Link clock mux        0.333   0.334   0.034   0.255   0.256   0.026
Shared tree           0.517   0.517   0.052   0.174   0.174   0.018
Own branch            0.256   0.105   0.018   0.262   0.063   0.016
DDR select S to X     0.311   0.150   0.024   0.251   0.210   0.023
Delay cell            0       0.231   0.012   0       0.267   0.013
Pad buffer            0       0.142   0.007   0.138   0.151   0.015
Pad into 10 pF        3.946   4.144   0.404   3.945   4.138   0.404
Slack                 +0.001                  +0.065
====================  ======  ======  ======  ======  ======  ======

At the fast corner the variation falls from 0.295 to 0.281 ns on the setup side and from 0.256 to
0.243 ns on the hold side. The final timing stays met in both modes at both corners (worst hold
slack +0.065 ns at slow and +0.092 ns at fast in the functional mode), the clock checks pass at both
corners, global routing ends without overflow, and the router's report and the ECO's hold no
markers.

Pad kinds and the delay cell
----------------------------

A 16 mA pad for ``ul_clk`` does not help at the slow corner. By the pad tables at 10 pF and a
0.05 ns input slew, its rising edge is 0.203 ns slower than its falling edge against 0.184 ns for
the 30 mA pad, and it is about 0.15 ns slower on both edges, which adds 0.015 ns of variation. The
slow window would lose about 0.03 ns in all, while the fast corner, which has 0.3 ns to spare on
each side, would gain about as much. The delay cell behind the forwarded clock costs 0.027 ns of
variation in all at the slow corner. Without it the clock's select would have to sit lower on the
tree by the same delay, which costs about as much again, so neither is a reason to change the RTL.

Not checked
-----------

The sign-off command was not run on this layout. Without derates, the early and late arrival
through the board driver and the dl_clk pad still differ by 0.05 to 0.07 ns at the slow corner,
which this record does not explain. The keep-out and density checks of the GDS pass on the last
layout.
