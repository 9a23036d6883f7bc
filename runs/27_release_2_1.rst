Run 27: the release run of 2.1
==============================

Run 27 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 25c798b with an empty
build folder and an empty HOME. It rebuilt the 2.0 layout and the ECO from the RTL and ran the four sign-offs in two
pairs side by side, 7 threads each, in 136 minutes in all::

    SIGNOFF PASS tdc_chip_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_133_eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS tdc_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_eco2: 32 passed; not applicable: rebuilt, levels
    LAYOUT SUMS PASS: 6 views equal to flow/layout_2_0.sha256
    target checks passed
    GDS LAYERS PASS
    ECO target checks passed

Every planted fault was caught (10 of 10 on the 2.0 layout, 11 of 11 on the ECO's, at each grade), and each
configuration's figures were within 2% of ``runs/signoff.csv`` (record 18 of 18). The ECO's frozen table (11 of 11)
and goals (8 of 8: 0 cells added, removed, resized or moved, 26 nets routed again) passed at both grades. The
figures equal run 26's: 82.633 and 77.719 mW, IR drop 0.5215% and 0.4627%, hold +0.087 ns, no DRC marker, mutants
86.7% at 7.5 ns and 93.3% at 8.51 ns.

The recipe that prints the tail of the two logs after each pair used ``tail -4`` with two files, which ``tail``
refuses, so the release log shows no tail there. The verdicts above are from the logs themselves; the recipe's status
comes from the sign-offs, so nothing was hidden, and commit 21c371e writes ``tail -n 4``.
