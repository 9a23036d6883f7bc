Run 22: the release run of 2.0
==============================

The release run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on commit bba62cd, from a clean clone with an
empty build folder and an empty HOME. It rebuilt the layout from the RTL to the sealed GDS and the hand-off views,
signed it off at 7.5 ns and at 8.51 ns with the release bars, and ran the own target checks. It took 71 minutes on
8 threads::

    SIGNOFF FAIL tdc_chip_133 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip: 31 passed; not applicable: frozen, rebuilt, levels
    target checks passed

The synthesized netlist, the final DEF and the extracted SPEF are equal, by SHA-256, to those of run 21 on commit
8369644, so every figure of run 21 holds for this build, and both record checks passed (18 of 18 figures within 2%).

At 117.5 MHz the layout is signed off with the release bars, all 10 planted faults caught. At 133.33 MHz 27 checks
passed, timing, DRC, LVS, power, IR drop, the goals, the record and all 8 planted faults among them. The four that
failed are the items that ``tb/pending`` lists, which the release bars do not allow to stay open: the locked
bench's control run at 7.5 ns (its abort-latency calibration finds no ``dl_clk`` edge in the middle of a core cycle,
run 20), and the coverage, mutant and gate-level runs that need it::

    FAIL  bench        15 of 16 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed

Without the release bars they read OPEN (run 21). They pass at 8.51 ns on the same RTL and layout, and none is a
timing miss. ``tdc_chip_133`` cannot be signed off with the release bars while the bench stays locked.

The own target checks passed: the line delays (shortest 10.026 ns) and their planted short line, the clocks at
both corners, the outline and floorplan checks with their faults, the scan shift and the four-state reset on the
final netlist with their faults, the pin list with two swapped pads, the uplink hold-flop false path in every
stage's constraints (22 cells in each), the uplink budget and the spare cells with their planted fault.
