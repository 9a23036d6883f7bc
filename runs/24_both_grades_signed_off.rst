Run 24: both grades signed off on the 2.0 layout
================================================

Run 24 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit dbc81a9 (the testbench of run 23 and the
layout of 2.0), from a clean clone with an empty build folder and an empty HOME. It took 96 minutes on 8 threads::

    SIGNOFF PASS tdc_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS tdc_chip: 30 passed; not applicable: frozen, rebuilt, levels, record
    LAYOUT SUMS PASS: 6 views equal to flow/layout_2_0.sha256
    target checks passed

The rebuilt synthesized netlist, final netlist, DEF, SPEF and both GDS files are equal to what commit bba62cd
builds, so every layout figure of run 21 holds. At 7.5 ns the control run, coverage, mutants and the gate-level runs
(24 of 24, synthesized and final netlists, from three random starts and from all ones) now pass, and both bench
faults are planted at both grades (10 of 10 faults caught in each configuration).

.. list-table:: Figures of run 24 that differ between the grades or from run 21
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 7.5 ns
     - 8.51 ns
     - Run 21
   * - Power on the workload
     - 82.63 mW
     - 77.72 mW
     - 82.65 and 77.74 mW
   * - Static IR drop, worst rail
     - 0.521% (6.26 mV)
     - 0.463% (5.55 mV)
     - the same
   * - Coverage, lines and branches
     - 99.37%, 97.81%
     - 99.37%, 97.81%
     - 8.51 ns only
   * - Mutants caught, all and control
     - 86.7% of 30, 95% of 20
     - 93.3% of 30, 95% of 20
     - 8.51 ns only
   * - Setup slack, hold slack
     - met, +0.087 ns
     - met, +0.087 ns
     - the same

Power moved by 0.02 mW because the workload run's link clock now runs 485 ppm slow, which moves the downlink's
activity. The two extra survivors at 7.5 ns are those of run 23, which no legal line can show at that period. The
figures were written to ``runs/signoff.csv`` for the release run to be held against.
