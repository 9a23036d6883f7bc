Run 34: the release run of 3.1
==============================

Run 34 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 14f22f9 with an empty build
folder and an empty HOME. It built both dies side by side in 13 minutes (beside a CI run), signed off the 7.5 ns
pair in 37 minutes and the 8.51 ns pair in 37 minutes, 7 threads each, and ran the own target checks of both dies
and the revision trial in 9 minutes. The whole run took 96 minutes and ended with status 0::

    SIGNOFF PASS tdc_chip_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact: 31 passed; not applicable: frozen, rebuilt, levels

Each level caught all 10 planted faults, held the record of run 33 (18 of 18) and met its goals (3 of 3 on the
frozen die, 4 of 4 on the compact die, whose die area is the locked 4,596,736 um2). The bench, the gate-level runs,
coverage and mutants, equivalence, the RTL check, crossings, setup and hold in both modes at three corners,
clocks, the electrical checks, the grid, static IR drop, placement, routing, antennas, DRC with no marker and LVS
passed on every level. The final DEF and netlist of each die are byte for byte those of run 33.

The own target checks passed on both dies: the shortest line delay at the fast corner was 10.033 ns (frozen) and
10.048 ns (compact); the uplink window kept +0.086 and +0.079 ns at slow setup and +0.043 and +0.042 ns at slow
hold at the pads; the reset trees matched what the flow built and a planted buffer was refused; the scan shift and
the four-state reset check passed on the final netlists; and every planted fault of the checks was refused. The
revision trial stepped ID to 0x54444303 by one wire on Metal1, Via1 and Metal2 alone, refused the planted Metal3
change, and proved its netlist equal to the RTL at that revision.

3.0 against 3.1
---------------

Release 3.0 is run 32 (commit e2494a3), release 3.1 this run. Timing figures are the sign-off's: slow corner unless
named, 5% OCV, its own extraction, the functional mode, the worst slack of each group with each endpoint in the
group of its own worst path (``checks/timing_groups.py``). Reset recovery is at the slow corner and removal at the
fast corner. Buffers and inverters are counted in each final netlist and decap cells in each final DEF. Skews,
insertion and line delay come from the project's clock and line-delay checks on the final layout. Power is the
sign-off's, on the bench workload, and the density margin is the smallest distance of any layer from its bounds.
The flow's own port figures, which sit lower, are in run 33 and the README's targets.

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 9 9 9 9 9 9

   * - Figure
     - Frozen 7.5 ns, 3.0
     - Frozen 7.5 ns, 3.1
     - Frozen 8.51 ns, 3.0
     - Frozen 8.51 ns, 3.1
     - Compact 7.5 ns, 3.0
     - Compact 7.5 ns, 3.1
     - Compact 8.51 ns, 3.0
     - Compact 8.51 ns, 3.1
   * - Die area (um2)
     - 5,116,644
     - 5,116,644
     - 5,116,644
     - 5,116,644
     - 4,713,241
     - 4,596,736
     - 4,713,241
     - 4,596,736
   * - Core area (um2)
     - 2,430,229
     - 2,430,229
     - 2,430,229
     - 2,430,229
     - 2,155,609
     - 2,078,698
     - 2,155,609
     - 2,078,698
   * - Utilization (sign-off, of the core with SRAMs)
     - 67.4%
     - 67.3%
     - 67.4%
     - 67.3%
     - 75.9%
     - 78.7%
     - 75.9%
     - 78.7%
   * - Placed cells
     - 40,947
     - 40,377
     - 40,947
     - 40,377
     - 41,033
     - 40,895
     - 41,033
     - 40,895
   * - Buffers and inverters
     - 10,976
     - 10,437
     - 10,976
     - 10,437
     - 11,185
     - 10,857
     - 11,185
     - 10,857
   * - Decap cells
     - 42,077
     - 42,257
     - 42,077
     - 42,257
     - 21,309
     - 15,109
     - 21,309
     - 15,109
   * - Wire length (mm)
     - 2,205
     - 2,181
     - 2,205
     - 2,181
     - 2,186
     - 2,287
     - 2,186
     - 2,287
   * - Register to register
     - +0.389
     - +0.296
     - +1.399
     - +1.306
     - +0.401
     - +0.132
     - +1.411
     - +1.142
   * - SRAM read data
     - +0.621
     - +0.459
     - +1.631
     - +1.469
     - +0.564
     - +0.244
     - +1.574
     - +1.254
   * - SRAM address and write ports
     - +0.859
     - +0.724
     - +1.869
     - +1.734
     - +0.849
     - +0.581
     - +1.859
     - +1.591
   * - Clock gate enables
     - +1.272
     - +1.410
     - +2.282
     - +2.420
     - +1.048
     - +1.411
     - +2.058
     - +2.421
   * - Reset recovery, slow
     - +1.246
     - +4.896
     - +2.256
     - +5.906
     - +1.327
     - +4.834
     - +2.337
     - +5.844
   * - laser_fire, laser_en, frame_done
     - +2.946
     - +2.837
     - +2.946
     - +2.837
     - +3.089
     - +2.861
     - +3.089
     - +2.861
   * - Reset removal, fast
     - +0.688
     - +0.541
     - +0.688
     - +0.541
     - +0.478
     - +0.560
     - +0.478
     - +0.560
   * - Uplink window, setup and hold
     - +0.142, +0.091
     - +0.165, +0.093
     - +0.142, +0.091
     - +0.165, +0.093
     - +0.139, +0.081
     - +0.160, +0.084
     - +0.139, +0.081
     - +0.160, +0.084
   * - Hold, worst
     - +0.091
     - +0.083
     - +0.091
     - +0.083
     - +0.076
     - +0.084
     - +0.076
     - +0.084
   * - Core skew and insertion, slow (ns)
     - 0.205, 2.365
     - 0.255, 2.422
     - 0.205, 2.365
     - 0.255, 2.422
     - 0.267, 2.387
     - 0.284, 2.462
     - 0.267, 2.387
     - 0.284, 2.462
   * - Core skew and insertion, fast (ns)
     - 0.067, 0.908
     - 0.105, 0.946
     - 0.067, 0.908
     - 0.105, 0.946
     - 0.108, 0.934
     - 0.104, 0.949
     - 0.108, 0.934
     - 0.104, 0.949
   * - Sample skew, slow and fast (ps)
     - 8.7, 4.0
     - 9.0, 4.3
     - 8.7, 4.0
     - 9.0, 4.3
     - 9.5, 4.1
     - 8.3, 3.9
     - 9.5, 4.1
     - 8.3, 3.9
   * - Shortest line delay, fast (ns)
     - 10.032
     - 10.033
     - 10.032
     - 10.033
     - 10.040
     - 10.048
     - 10.040
     - 10.048
   * - Static IR drop, VDD
     - 0.61%
     - 0.55%
     - 0.54%
     - 0.49%
     - 0.51%
     - 0.44%
     - 0.45%
     - 0.39%
   * - Power (mW)
     - 83.8
     - 83.3
     - 78.8
     - 78.3
     - 82.3
     - 81.9
     - 77.4
     - 77.1
   * - Smallest density margin (points, layer)
     - 0.76, Metal4
     - 2.51, Metal4
     - 0.76, Metal4
     - 2.51, Metal4
     - 1.23, Metal2
     - 1.30, Metal2
     - 1.23, Metal2
     - 1.30, Metal2

The compact die gives up 116,505 um2 of die area (2.5%) for 0.27 ns of register slack at 7.5 ns, 6,200 fewer decap
cells and 4.6% more wire; it keeps every target with the ECO stage of run 33 doing the last repairs. Reset recovery
gains 3.5 to 3.7 ns on both dies. The 989-cell core tree and the 58-cell link tree take the place of 1,789 repair
buffers on the frozen die and 1,839 on the compact die; other buffers rose by about 200 and 460, so the totals fell
by 539 and 328. Removal on the frozen die falls from +0.688 to +0.541 ns, since the tree is faster than the chains
it replaces. The core skew grows by 0.02 to 0.05 ns, within its 0.6 ns limit.

Release 3.1 is commit 14f22f9.
