Run 21: spare cells and sign-off at both grades
================================================

Run 21 is the 2.0 layout: run 20's 7.5 ns flow with 384 spare cells added after global placement
(``flow/spares.tcl``). It ran on commit 8369644 from a clean clone with an empty build folder: ``make final
pictures handoff`` (9 minutes on 8 threads), then the whole sign-off of each grade on the same layout, side by side
with 7 threads each and ``--record``, which wrote the figures in ``runs/signoff.csv``, and the own target checks
(``make target-checks``)::

    SIGNOFF OPEN tdc_chip_133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS tdc_chip: 30 passed; not applicable: frozen, rebuilt, levels, record
    target checks passed

The open items of ``tdc_chip_133`` are the bench's control run at 7.5 ns (run 20) and the coverage, mutant and
gate-level runs that need it, as listed in ``tb/pending``. Everything else passed at 133.33 MHz, timing, DRC, LVS,
power, IR drop and all 8 planted faults among it. At 117.5 MHz everything passed, with all 10 planted faults caught
(the two bench faults run only there). The two sign-offs took 44 and 46 minutes.

The spares
----------

The hook places 96 groups of four (384 cells, 0.93% of the 41,189 placed cells) and 192 tie cells. ``make
check-spares`` on the final layout finds every spare free and inside its unit's region, 4 to 52 a region, and its
planted fault, which deletes the register file's spares from a copy, fails as it must::

    Spares: 384 free in their regions (0.93% of the placed cells), 0 outside them, 0 in use
    SPARES CHECK PASS
    FAIL: registers has no spare in its region
    SPARES CHECK FAIL: 1 faults

At placement, with ideal clocks and estimated wires, the spares cost the acquisition unit's readout counter its
margin: core_clk register paths read -0.065 ns against +0.470 ns in run 20, on a path through a ``nor3_1`` that
drives 1.0 ns of wire among the 52 spares of that unit::

    slack -0.065  u_core.u_acquisition.readout_index[10]$_DFFE_PN0P_/Q  to  u_core.u_acquisition.readout_index[0]$_DFFE_PN0P_/D  (44 points)
      slowest: u_core._4731_/Y (sg13g2_nor3_1) 1.018, u_core._4647_/Y (sg13g2_inv_1) 0.829, u_core._4734_/Y (sg13g2_a22oi_1) 0.780

Repair after the clock tree closes it, so the layout was routed unchanged. At sign-off the worst register paths are
again in the correction pipeline's arithmetic::

    1. slack 0.479  u_core.u_correction.stage1_width[3]$_DFF_PN0_/Q  to  u_core.u_correction.stage2_width_product[24]$_DFF_PN0_/D
       launch clock 1.983, data 6.249 through 38 cells, arrival 8.232, required 8.710

The spare flops add 48 sinks to the core tree (6,904 registers). Skew at the slow corner is 0.223 ns, against
0.291 ns in run 20, and hold at the fast corner +0.087 ns.

Setup by group
--------------

Slack in ns at the slow corner, functional mode, with the endpoint count. Release 1.1 is run 19 at 8.51 ns, and both
2.0 columns are run 21, from ``checks/timing_groups.py`` on each grade's sign-off.

===================================  ==============  ==============  ==============
Group                                1.1 at 8.51 ns  2.0 at 8.51 ns  2.0 at 7.5 ns
===================================  ==============  ==============  ==============
core_clk register to register        0.976 (5623)    1.489 (5623)    0.479 (5623)
SRAM read data                       1.378 (192)     1.498 (192)     0.488 (192)
SRAM address and write ports         1.247 (387)     2.116 (387)     1.106 (387)
clock gate enables                   2.426 (77)      2.162 (77)      1.152 (77)
scan data inputs (SCD)               5.515 (7245)    5.893 (7245)    4.883 (7245)
link_clk register to register        8.007 (375)     8.018 (375)     8.018 (375)
crossing core_clk to link_clk        4.917 (23)      3.627 (23)      2.617 (23)
crossing link_clk to core_clk        5.041 (68)      6.203 (68)      5.193 (68)
uplink window (ul_data, ul_frame)    0.150 (9)       0.170 (9)       0.170 (9)
laser_fire, laser_en, frame_done     3.268 (3)       2.754 (3)       2.754 (3)
scan_out                             4.404 (4)       4.180 (4)       4.180 (4)
downlink inputs (dl_data, dl_frame)  4.053 (10)      3.802 (10)      3.802 (10)
scan_in                              6.828 (8)       6.857 (8)       5.847 (8)
hit bound                            10.311 (1032)   10.299 (1032)   10.299 (1032)
shot_sync bound                      7.027 (2)       7.006 (2)       5.996 (2)
rst_n bound                          4.521 (7)       4.451 (7)       3.441 (7)
core_clk reset recovery              2.030 (6854)    1.756 (6854)    0.746 (6854)
link_clk reset recovery              6.104 (393)     6.603 (393)     6.603 (393)
lockup latches                       0.000 (4)       0.000 (4)       0.000 (4)
===================================  ==============  ==============  ==============

The laser outputs lost 0.5 to 0.65 ns against 1.1. ``laser_active``, a drive-1 scan flop, now drives 0.11 pF to the
pad's gate with a 0.68 ns slew, so the 30 mA pad takes 4.80 ns into 10 pF; ``laser_fire`` leaves the pad 8.83 ns
after the core_clk pad at the slow corner, 3.17 ns inside the 12 ns budget. Hold is the same in both grades, since
the layout is one: +0.087 ns at the fast corner (functional, core_clk), +0.091 ns on the uplink window at the slow
corner.

Release 1.1 against release 2.0
-------------------------------

===================================  ==================  ==================================
Figure                               1.1 (run 19)        2.0 (run 21)
===================================  ==================  ==================================
Setup, worst                         0.000 ns (latch)    0.000 ns (latch), both grades
Hold, worst                          +0.067 ns           +0.087 ns
Uplink window, slow                  +0.150 / +0.101 ns  +0.170 / +0.091 ns
Line delay, shortest, fast           10.030 ns           10.026 ns (at least 8.95)
Sample skew, worst line, slow/fast   10.3 / 4.2 ps       9.9 / 4.6 ps
Core skew, slow / fast               0.269 / 0.099 ns    0.223 / 0.085 ns
Core insertion, latest, slow / fast  2.396 / 0.930 ns    2.499 / 0.959 ns
Cells at synthesis                   33,254              33,372
Cells placed                         39,985              41,189, of them 384 spares and 192 ties
Cell area                            774,934 um2         788,999 um2
Power at 117.5 MHz, bench workload   76.955 mW           77.737 mW (clock tree 11.26 mW)
Power at 133.33 MHz, bench workload  not run             82.650 mW (clock tree 12.70 mW)
IR drop at 133.33 MHz, VDD / VSS     not run             0.521% (6.26 mV) / 0.363% (4.36 mV)
IR drop at 117.5 MHz, VDD / VSS      0.456% / 0.339%     0.463% (5.55 mV) / 0.322% (3.86 mV)
DRC markers, LVS                     0, pass             0, pass
===================================  ==================  ==================================

Power at 133.33 MHz comes from the bench's workload at 7.5 ns, whose runs pass there. The pads take 38.4 mW of it at
either grade.

Density
-------

Density in % of the die, from the kit's density deck on the filled GDS; no window marker. The margin is the distance
to the nearer limit.

==========  ========  =========  =========  ======
Layer       Limit     1.1        2.0        Margin
==========  ========  =========  =========  ======
Activ       35 to 55  38.06      38.11      3.11
GatPoly     15        15.69      15.63      0.63
Metal1      35 to 60  36.48      36.54      1.54
Metal2      35 to 60  37.16      37.16      2.16
Metal3      35 to 60  55.15      55.11      4.89
Metal4      35 to 60  50.57      50.41      9.41
Metal5      35 to 60  50.64      50.47      9.47
TopMetal1   25 to 70  42.72      42.72      17.72
TopMetal2   25 to 70  35.18      35.18      10.18
==========  ========  =========  =========  ======

GatPoly is the one layer within a point of its limit. Nearly all of it is the cells' own gates: the project's GatPoly
tiles can go only where no cell lies, which on a core filled with rows leaves the strips between the core and the
pad ring and the SRAM halos, and they cover 0.5% of the die. The rows' empty sites take ``sg13g2_fill_*`` cells,
which carry no poly. Decap cells in those sites would raise it, since each carries a poly gate; they must be
inserted before detailed routing, as the kit's rule M1.b is then kept, and they were not tried in this release.
Metal1 stands 1.54 points above its minimum for the reason given in run 19: the kit's Metal1 fill keeps out of the
hard cells, and the core's own Metal1 is mostly the cells' rails and pins.

What was not run
----------------

The bench's control run at 7.5 ns and everything that needs it (above). No dynamic IR drop, electromigration or I/O
rail analysis, as before.
