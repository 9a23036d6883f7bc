Run 29: the new base on both dies
=================================

Run 29 built the base layout of release 3.0 on both dies from the sources of commit 3e720d8 (``make THREADS=7
final pictures`` and ``make THREADS=7 DIE=compact final pictures`` side by side, then ``make signoff-views-both``),
and signed off all four levels with ``--record``, 4 threads each, the four at once. Three of them ended::

    SIGNOFF FAIL tdc_chip (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL tdc_chip_compact (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL tdc_chip_compact_133 (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
    ERROR faults       9 of 10 items passed, 813 s
            error outline_drift: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file flow/outline.tcl.rej

The only miss of each was the planted fault ``outline_drift``, whose patch no longer applied to the outline script
once it read the die. Commit 56ee904 makes the patch again; with it planted by hand, the outline check refuses the
netlist (``more than 3% from the frozen 671561.7 um2: derive the outline again``). The fourth level,
``tdc_chip_133``, was killed by the kernel for want of memory after its antenna check, with four sign-offs of about
6 GB each and their decks sharing 47 GB. It was signed off again alone on 14 threads on commit 56ee904::

    SIGNOFF PASS tdc_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  faults       10 of 10 items passed, 700 s

Every other check passed on every level: the bench, gate-level runs, coverage and mutants, equivalence, the RTL
check, structure and crossings, setup and hold in both modes at three corners, clocks, the electrical checks, the
grid, static IR drop, placement, routing, antennas, DRC with no marker and LVS. The figures of the four levels
now stand in ``runs/signoff.csv``, against which later runs are held.

``make target-checks`` passed on both dies, and ``make DIE=compact revision-trial`` passed::

    Trial: u_core.u_registers._0745_/B2 from u_core.u_registers.u_revision_tie_0 (sg13g2_tielo) to u_core.u_registers.u_revision_spare_0 (sg13g2_tiehi)
    Route: 0 markers in the router's report
    GDS layers: Metal1 8/0 changed
    GDS layers: Metal2 10/0 changed
    GDS layers: Via1 19/0 changed
    GDS LAYERS PASS
    check-revision-layers: PASS, and a planted Metal3 change is refused
    Revision: 16 of the 16 named cells found, revision 0x03
    Equivalence: PASS
    revision-trial: revision 0x03 by one wire, on Metal1 Via1 Metal2 alone, proven equal to its RTL

2.1 against 3.0
---------------

Release 2.1 is run 27 on the ECO's layout of 2.0; release 3.0 is this run. Timing figures come from the sign-off's
own reports: slow corner, 5% OCV, the sign-off's extraction, the functional mode, worst slack of each group with
each endpoint in the group of its own worst path (``checks/timing_groups.py``). Skews, insertion and line delay come
from the project's clock and line-delay checks on the final layout with the flow's extraction. Power is the
sign-off's, on the bench workload.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - 2.1, 7.5 ns
     - 2.1, 8.51 ns
     - Frozen, 7.5 ns
     - Frozen, 8.51 ns
     - Compact, 7.5 ns
     - Compact, 8.51 ns
   * - Die area (um2)
     - 5,116,644
     - 5,116,644
     - 5,116,644
     - 5,116,644
     - 4,713,241
     - 4,713,241
   * - Core area (um2)
     - 2,430,229
     - 2,430,229
     - 2,430,229
     - 2,430,229
     - 2,155,609
     - 2,155,609
   * - Utilization (sign-off, of the core with SRAMs)
     - 67.4%
     - 67.4%
     - 67.4%
     - 67.4%
     - 75.9%
     - 75.9%
   * - Placed cells (without decap and filler cells)
     - 41,189
     - 41,189
     - 40,947
     - 40,947
     - 41,033
     - 41,033
   * - Decap cells
     - none
     - none
     - 42,077
     - 42,077
     - 21,310
     - 21,310
   * - Wire length (mm)
     - 2,135
     - 2,135
     - 2,205
     - 2,205
     - 2,186
     - 2,186
   * - Register to register
     - +0.479
     - +1.489
     - +0.389
     - +1.399
     - +0.401
     - +1.411
   * - SRAM read data
     - 
     - 
     - +0.621
     - +1.631
     - +0.564
     - +1.574
   * - Uplink window, setup and hold
     - +0.170, +0.091
     - +0.170, +0.091
     - +0.142, +0.091
     - +0.142, +0.091
     - +0.139, +0.081
     - +0.139, +0.081
   * - laser_fire, laser_en, frame_done against 12 ns
     - +3.17
     - +3.17
     - +2.946
     - +2.946
     - +3.089
     - +3.089
   * - Hold, worst
     - +0.087
     - +0.087
     - +0.091
     - +0.091
     - +0.076
     - +0.076
   * - Core skew and insertion, slow (ns)
     - 0.223, 2.500
     - the same
     - 0.205, 2.365
     - the same
     - 0.267, 2.387
     - the same
   * - Core skew and insertion, fast (ns)
     - 0.085, 0.960
     - the same
     - 0.067, 0.908
     - the same
     - 0.108, 0.934
     - the same
   * - Sample skew, slow and fast (ps)
     - 9.9, 4.6
     - the same
     - 8.7, 4.0
     - the same
     - 9.5, 4.1
     - the same
   * - Shortest line delay, fast (ns)
     - 10.026
     - the same
     - 10.032
     - the same
     - 10.040
     - the same
   * - Static IR drop, VDD
     - 0.52%
     - 0.46%
     - 0.61%
     - 0.54%
     - 0.51%
     - 0.45%
   * - Power (mW)
     - 82.6
     - 77.7
     - 83.8
     - 78.8
     - 82.3
     - 77.4
   * - GatPoly, Metal1 density margin (points)
     - 0.63, 1.54
     - the same
     - 5.01, 4.84
     - the same
     - 3.76, 3.99
     - the same

The 2.1 register-to-register and uplink figures are the sign-off's of run 21 on the same layout, which the ECO moved
by less than 0.01 ns; its laser_fire figure is the budget sheet's 8.83 ns against 12 ns. The SRAM read figures of
2.1 were not kept. The core skew is the project's clock check over the core domain's registers; the sign-off's
``clock_skew_ns`` (1.96 ns on the frozen die) counts the SRAM pins, which the flow moves up the tree on purpose,
and the gated branches. Reset recovery, which the sign-off's table puts in other groups, keeps 1.21 ns on the frozen
die and 1.34 ns on the compact die at 7.5 ns by the flow's ``flow/timing_groups.tcl`` (with the 5% derate).

Worst path of each group
------------------------

At 7.5 ns, slow corner, by ``flow/timing_groups.tcl`` on each final database with the flow's extraction and the
constraints' 5% derate. This record first said "no derate, so each figure sits a little above the sign-off's"; both
were wrong. Each figure sits at or below the sign-off's, since the flow's extraction also loads the nets between the
ports and their pads with the bond pads' metal, which the sign-off leaves out (run 33):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - Frozen die
     - Compact die
   * - Register to register
     - +0.369, ``u_link_rx.command_address[7]`` to ``u_registers.readback_data[22]``
     - +0.385, ``u_calibration.build_line[2]`` to ``u_acquisition.readout_index[9]``
   * - SRAM read data
     - +0.616, bank 7 ``A_DOUT[4]`` to ``read_data[4]``
     - +0.550, lead table ``A_DOUT[14]`` to ``lead_time[14]``
   * - SRAM address and write ports
     - +0.771, ``channel[1].u_bank.older_match`` to bank 1 ``B_DIN[15]``
     - +0.860, ``u_calibration.build_line[1]`` to bank 5 ``A_MEN``
   * - Reset recovery
     - +1.211, ``u_core_reset.second_stage`` to ``channel[5].u_lead_line.sample[18]``
     - +1.335, ``u_core_reset.second_stage`` to ``channel[2].u_lead_line.resample[62]``
   * - Clock gate enables
     - +1.308, ``u_core_reset.second_stage`` to ``u_correction.u_stage4_gate``
     - +1.092, ``u_link_rx.opcode_code[1]`` to ``u_registers.u_readback_gate``
   * - Uplink window
     - +0.061, ``dl_clk`` to ``ul_data[1]``
     - +0.063, ``dl_clk`` to ``ul_data[3]``
   * - laser_fire, laser_en, frame_done
     - +2.404, ``u_registers.laser_enable`` to ``laser_en``
     - +2.562, ``u_registers.laser_enable`` to ``laser_en``

Density is in the Wisenta-TDC specification (Release 3.0, Decap cells and density). Metal4 stands 0.76 points under
its 60% maximum on the frozen die.

Not run or not passed here: the ``outline_drift`` fault on the three levels above (checked by hand on 56ee904); the
release bars, which run 30 applies.
