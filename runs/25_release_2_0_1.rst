Run 25: the release run of 2.0.1
================================

The release run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on commit b90067f, from a clean clone with
an empty build folder and an empty HOME, which took 100 minutes on 8 threads. It rebuilt the layout from the RTL to the sealed GDS and
the hand-off views, then signed it off at 7.5 ns and at 8.51 ns with the release bars, and ran the own target
checks. At 7.5 ns::

    PASS  faults       10 of 10 items passed, 384 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdc_chip_133: 31 passed; not applicable: frozen, rebuilt, levels

So the 133.33 MHz grade is signed off with the release bars: the control run, coverage, mutants (26 of 30 and 19 of
20 caught, the survivors of run 23) and the gate-level runs pass, every planted fault is caught, and every recorded
figure of run 24 holds within its tolerance. The rebuilt views are those of release 2.0, checked on this build with
``checks/layout_sums.sh check flow/layout_2_0.sha256``::

    LAYOUT SUMS PASS: 6 views equal to flow/layout_2_0.sha256

At 8.51 ns, and for the own target checks::

    PASS  faults       10 of 10 items passed, 358 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdc_chip: 31 passed; not applicable: frozen, rebuilt, levels
    LAYOUT SUMS PASS: 6 views equal to flow/layout_2_0.sha256
    target checks passed

Both grades are therefore signed off with the release bars on the layout of release 2.0, every planted fault
caught in both configurations, and the own target checks passed, the layout sums and their planted fault among
them. The figures are those of run 24 (``runs/signoff.csv``).
