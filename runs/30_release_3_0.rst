Run 30: the release run of 3.0
==============================

Run 30 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 7bc5ca4 with an empty build
folder and an empty HOME. It built both dies from the RTL to the sealed GDS, their pictures and hand-off views side by
side in 11 minutes, then signed off the two dies at 7.5 ns side by side on 7 threads each, in 66 minutes::

    SIGNOFF PASS tdc_chip_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact_133: 31 passed; not applicable: frozen, rebuilt, levels

Each caught all 10 planted faults, ``outline_drift`` included, and held its figures within 2% of ``runs/signoff.csv``
(record 18 of 18); the compact level also met its ``die_area_um2`` goal (goals 4 of 4). The figures equal run 29's:
83.818 and 82.329 mW, hold +0.091 and +0.076 ns, wire length 2,205 and 2,186 mm, no DRC marker, LVS passing.

Not seen: the second pair, ``tdc_chip`` and ``tdc_chip_compact`` at 8.51 ns, had started and was stopped, and the own
target checks and revision trial that ``make signoff`` runs after it did not run in this release run. Both levels
passed every check in run 29 but the planted fault ``outline_drift``, whose patch commit 56ee904 made again and which
the two 7.5 ns levels caught here; the own target checks and the trial passed on the same layouts in run 29.
