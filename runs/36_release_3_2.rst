Run 36: the release run of 3.2
==============================

Run 36 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 38cb033 with an empty
build folder and an empty HOME. It built both dies side by side in about 20 minutes (beside a CI run), then signed
off the 7.5 ns pair, 7 threads each, in about 53 minutes. Every check passed on both levels but one each::

    SIGNOFF FAIL tdc_chip_133 (not signed off): 30 passed; failed: parasitics; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL tdc_chip_compact_133 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The 8.51 ns pair (7 threads each) was still running when this record was written: ``tdc_chip`` had failed
``parasitics`` on the same net and passed the 28 other checks that had ended (bench, coverage, mutants, gate-level
runs, DRC, LVS, power, IR, slack and the rest), and ``tdc_chip_compact`` had passed 29. Their faults and record
checks, and the run's own target checks and revision trial, had not finished and are not reported here. The own checks ran on run 35's layouts instead: on the frozen
die, whose layout run 36 rebuilt byte for byte, the line delays (10.031 ns shortest), scan shift, four-state reset,
pins with their planted swap, uplink budget, spares, reset trees, clocks and revision cells passed; on the compact
die the line delays (10.042 ns), scan shift, four-state reset, pins, uplink budget, reset trees and clocks passed,
the revision cells after the blockage fix, and the revision trial. The compact spare check failed on run 35's
layout and passed on the placed layout after the spare fix (and in CI on 38cb033); it was not run on a final
compact layout with that fix.

Frozen die: a net split when read from the DEF
----------------------------------------------

::

    fail slow_1p08V_125C: 1 of 39170 loaded nets have no or partial parasitics (unrouted or open?): spare_channel6_bank_1_low0

The net joins a spare group's tie cell to eight inputs. The router's DEF writes its tie cell's branch as ``NEW
Metal2 ( 1672800 622020 ) ( * 624330 )`` before any statement that gives the point (1672800, 622020) on Metal2, and
a DEF reader joins a NEW path only at a point already given. OpenROAD's ``read_def`` and ``extract_parasitics`` on
the same DEF give the same split (39,169 of 39,170 nets joined), while the flow's extraction from its own database
joins every net, routing passed, and LVS from the GDS passed: the geometry is connected and only the DEF's order
of statements splits the net.

The final step now extracts from the DEF, moves the paths of any split net after the statements that give their
start points, which keeps every shape, and extracts again; a net still split fails the step (e874f18). On this
run's frozen DEF it moved that one net's paths and joined all 39,170 nets; the compact DEF had none split and is left
byte for byte. Partial sign-off runs of ``tdc_chip_133`` on the mended DEF, with the rest of run 36's layout, passed
parasitics, routing, placement, antenna, slack, electrical, corners, grid, structure, crossings, equivalence, LVS,
lock, design and size.

Compact die: the record
-----------------------

::

    fail wire_length_um: 2.222e+06, recorded as 2.1534e+06 (within 4.31e+04)

Run 35 recorded the compact die's figures before the spare placement was fixed (commit 38cb033), and that fix moves
the spare groups of the lead lines, which global placement then works around: the compact die's wire length rose
3.2% and its hold slack at 7.5 ns moved from +0.088 to +0.047 ns. The compact levels' figures were recorded again on
run 36's compact layout, which e874f18 leaves unchanged.

Figures at 7.5 ns
-----------------

Sign-off figures are run 36's; the frozen die's timing-group table could not be drawn, since the group script
refuses the timer's line for the unannotated net, so its timing figures are the flow's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen die
     - Compact die
   * - Register to register (setup)
     - +0.294 ns (flow)
     - +0.212 ns (sign-off), +0.133 ns (flow)
   * - SRAM read data (setup)
     - +0.354 ns (flow)
     - +0.196 ns (sign-off)
   * - Uplink window at the pads (setup, hold)
     - +0.066, +0.050 ns (flow)
     - +0.159, +0.088 ns (sign-off); +0.079, +0.038 ns (flow)
   * - Core reset recovery
     - +4.908 ns (flow)
     - +4.760 ns (sign-off)
   * - Hold, worst
     - +0.040 ns
     - +0.047 ns
   * - Power on the workload, IR drop on VDD
     - 83.7 mW, 0.56%
     - 83.7 mW, 0.46%
   * - Coverage (lines, branches), mutants (all, control)
     - 99.2%, 97.2%; 90%, 95%
     - 99.2%, 97.2%; 90%, 95%
   * - Wire length
     - 2,138 mm
     - 2,222 mm
   * - Utilization with the SRAMs (sign-off)
     - 67.2%
     - 78.6%

The faults group caught all 10 planted faults on both levels, and the goals passed (3 of 3 and 4 of 4).
