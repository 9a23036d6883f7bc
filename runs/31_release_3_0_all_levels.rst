Run 31: the release run of 3.0 at both grades
=============================================

Run 31 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 07523c9 with an empty build
folder and an empty HOME. Commit 07523c9 has the sources of 7bc5ca4, the commit of run 30, and changes only the
README, the budget sheet, the integration notes and ``runs/``. The run built both dies side by side from the RTL to
the sealed GDS, their pictures and hand-off views in 11 minutes, signed off the 7.5 ns pair in 59 minutes and the
8.51 ns pair in 54 minutes, 7 threads each, and then ran the own target checks on both dies and the revision trial
in 8 minutes. The whole run took 132 minutes and ended with status 0::

    SIGNOFF PASS tdc_chip_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact: 31 passed; not applicable: frozen, rebuilt, levels

Each level caught all 10 planted faults, ``outline_drift`` included, held its figures within 2% of
``runs/signoff.csv`` (record 18 of 18) and met its goals (3 of 3 on the frozen die, 4 of 4 on the compact die with
its ``die_area_um2`` bound). Every figure in the four reports equals run 29's, the simulation times alone apart, and
the hand-off views of both dies have the same SHA-256 as run 30's but the GDS, whose stream carries its write time.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Figure
     - Frozen, 7.5 ns
     - Frozen, 8.51 ns
     - Compact, 7.5 ns
     - Compact, 8.51 ns
   * - Die area (um2)
     - 5,116,644
     - 5,116,644
     - 4,713,241
     - 4,713,241
   * - Worst setup slack (ns)
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Worst hold slack (ns)
     - +0.091
     - +0.091
     - +0.076
     - +0.076
   * - Wire length (mm)
     - 2,205
     - 2,205
     - 2,186
     - 2,186
   * - Power, bench workload (mW)
     - 83.818
     - 78.795
     - 82.329
     - 77.448

The worst setup slack of 0.000 ns is a lockup latch that borrows, as in run 29; the register paths keep the
slacks that run 29's record gives.

The own target checks passed on both dies, each planted fault refused: the shortest line delay at the fast corner
was 10.032 ns on the frozen die and 10.040 ns on the compact die, the uplink window kept +0.061 and +0.063 ns at slow
setup and +0.043 and +0.037 ns at slow hold, and the outline, floorplan, scan shift, four-state reset, pin list,
false-path, spares, clock and revision checks passed. The compact die's checks wrote their logs into the frozen
die's folder, ``build/flow/checks``, over the frozen die's own, because ``make signoff`` exported that folder to
the compact die's make. Each check read its own die's layout, so the verdicts stand; commit e2494a3 keeps each die's
logs in its own build folder. The revision trial passed as in run 29::

    Trial: u_core.u_registers._0745_/B2 from u_core.u_registers.u_revision_tie_0 (sg13g2_tielo) to u_core.u_registers.u_revision_spare_0 (sg13g2_tiehi)
    GDS LAYERS PASS
    check-revision-layers: PASS, and a planted Metal3 change is refused
    Equivalence: PASS
    revision-trial: revision 0x03 by one wire, on Metal1 Via1 Metal2 alone, proven equal to its RTL

Run 32 repeated the release run on e2494a3, which carries that fix.
