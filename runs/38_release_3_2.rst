Run 38: the release run of 3.2
==============================

Run 38 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 886764e with an empty build
folder and an empty HOME. It built both dies side by side in 14 minutes, signed off the 7.5 ns pair in 57 minutes
(beside a CI run) and the 8.51 ns pair in 51, 7 threads each, and ran the own target checks of both dies and the
revision trial in 15 minutes. The whole run took 131 minutes and ended with status 0::

    SIGNOFF PASS tdc_chip_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact: 31 passed; not applicable: frozen, rebuilt, levels

Each level caught all 10 planted faults, held the record (18 of 18) and met its goals (3 of 3 on the frozen die, 4
of 4 on the compact die). The bench with the trail-wait frame, the gate-level runs, coverage and mutants,
equivalence, the RTL check, crossings, setup and hold in both modes at three corners, clocks, the electrical
checks, the grid, static IR drop, placement, routing, antennas, DRC with no marker and LVS passed on every level.
The final DEFs and netlists of both dies are byte for byte those of run 37.

The own target checks passed on both dies: the shortest line delay at the fast corner was 10.031 ns (frozen) and
10.042 ns (compact); the worst sample skew over one line 6.8 and 7.4 ps slow, 2.8 and 3.6 ps fast; the uplink
window kept +0.066 and +0.079 ns at slow setup and +0.050 and +0.038 ns at slow hold in the flow's timing at the
pads; the reset trees matched what the flow built and a planted buffer was refused; the spares check, the scan
shift and the four-state reset check on the final netlists, the pin list with its swapped pads and the revision
cells passed, and every planted fault of the checks was refused. The revision trial moved bit 2's load to its spare
on the compact die, freed the two nets that the router named (``u_core._2602_`` and
``u_core.u_registers._0108_``) and routed again with no marker, changed Metal1, Via1 and Metal2 alone, refused the
planted Metal3 change, and proved its netlist equal to the RTL at revision 0x07::

    Trial: round 1 frees 2 nets beside the revision nets: u_core._2602_, u_core.u_registers._0108_
    Trial: 0 router markers left
    GDS layers: 3 layers changed, on the masks Metal1 Metal2 Via1
    revision-trial: revision 0x07 by bit 2's load moved to its spare, on Metal1 Via1 Metal2 alone, proven equal to its RTL

3.1 against 3.2
---------------

Release 3.1 is run 34 (commit 14f22f9), release 3.2 this run, both at 7.5 ns. Timing figures are the sign-off's:
slow corner unless named, 5% OCV, its own extraction, the functional mode, the worst slack of each group with each
endpoint in the group of its own worst path (``checks/timing_groups.py``). Reset removal is at the fast corner.
Skews, insertion and line delay come from the project's checks on the final layout, power from the sign-off on the
bench workload, and the density margin is the smallest distance of any layer from its bounds.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Frozen, 3.1
     - Frozen, 3.2
     - Compact, 3.1
     - Compact, 3.2
   * - Wire length (mm)
     - 2,181
     - 2,138
     - 2,287
     - 2,222
   * - Register to register
     - +0.296
     - +0.239
     - +0.132
     - +0.212
   * - SRAM read data
     - +0.459
     - +0.330
     - +0.244
     - +0.196
   * - SRAM address and write ports
     - +0.724
     - +0.875
     - +0.581
     - +0.810
   * - Clock gate enables
     - +1.410
     - +1.606
     - +1.411
     - +1.496
   * - Reset recovery
     - +4.896
     - +4.831
     - +4.834
     - +4.760
   * - Reset removal, fast
     - +0.541
     - +0.584
     - +0.560
     - +0.481
   * - laser_fire, laser_en, frame_done
     - +2.837
     - +3.168
     - +2.861
     - +3.544
   * - Uplink window, setup and hold
     - +0.165, +0.093
     - +0.149, +0.100
     - +0.160, +0.084
     - +0.159, +0.088
   * - Hold, worst
     - +0.083
     - +0.040
     - +0.084
     - +0.047
   * - Core skew and insertion, slow (ns)
     - 0.255, 2.422
     - 0.227, 2.587
     - 0.284, 2.462
     - 0.311, 2.545
   * - Sample skew, slow and fast (ps)
     - 9.0, 4.3
     - 6.8, 2.8
     - 8.3, 3.9
     - 7.4, 3.6
   * - Shortest line delay, fast (ns)
     - 10.033
     - 10.031
     - 10.048
     - 10.042
   * - Static IR drop, VDD
     - 0.55%
     - 0.56%
     - 0.44%
     - 0.46%
   * - Power (mW)
     - 83.3
     - 83.7
     - 81.9
     - 83.7
   * - Smallest density margin (points, layer)
     - 2.51, Metal4
     - 2.57, Metal4
     - 1.30, Metal2
     - 1.08, Metal2

The worst hold slack of 3.2 is at the fast corner in shift mode: +0.040 ns on the frozen die, into a histogram
SRAM's write address, and +0.047 ns on the compact die, into the link receiver's read-pointer synchronizer, where
release 3.1 kept +0.083 and +0.084 ns. Both slacks are counted after the 0.05 ns hold
uncertainty. At 8.51 ns the register paths keep +1.249 and
+1.222 ns, SRAM read data +1.340 and +1.206 ns and reset recovery +5.841 and +5.770 ns; hold is the same as at
7.5 ns, IR drop on VDD 0.50% and 0.40%, and power 78.7 mW on both dies.

The mutants check caught 27 of 30 at 7.5 ns and 28 of 30 at 8.51 ns (19 of 20 control mutants at both). Its
survivors are the three of release 1.0 and, at 7.5 ns alone, the trail line's node 55 stuck at 1, which the README
lists.
