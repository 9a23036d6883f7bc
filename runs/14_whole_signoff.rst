Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 846368a with an
empty ``build/`` and an empty home folder: synthesis, the flow to a filled and sealed GDS, the
hand-off views, the sign-off command with every group in both modes at the slow, typical and fast
corners, and the project's own target checks. It took 67 minutes, 50 of them in DRC.

The verdict was OPEN, with 27 checks passed and only DRC open::

    PASS  slack        39 of 39 items passed, 154 s
    PASS  clocks       10 of 10 items passed, 232 s
    PASS  power        4 of 4 items passed, 936 s
    PASS  ir           2 of 2 items passed, 1139 s
    PASS  lvs          26 of 26 items passed, 1660 s
    PASS  rtl          7 of 7 items passed, 1982 s
    PASS  gatesim      24 of 24 items passed, 1985 s
    OPEN  drc          3 of 5 items passed, 2969 s
        fail rule/M2Fil.a1: 56494 of 'Min. Metal2:filler width = 1.00' at (1147.09, 1131.39) ...
        fail rule/M3Fil.a1: 45749 of 'Min. Metal3:filler width = 1.00' at (432.82, 1130.80) ...
    SIGNOFF OPEN tdc_chip (not signed off): 27 passed; open: drc; not applicable: lock, frozen, ...

The names clash, the missing parasitics, the port pins above Metal5 and the port skew of the link
registers that run 13 found are gone, and the pending rows for them were removed before this run.
The lock check had nothing to compare because the clone had no copy of the specification's lock
beside it; the second run below had one, and passed it.

Diagnosis and fix: the fill gave Metal2 and Metal3 a last size of 0.6 um tiles, which the filler's
minimum width of 1 um forbids, and every one of them was a marker. The fill now stops at 1 um tiles
on those layers and packs them at 0.45 um instead of 0.6 and 0.7 um (``flow/fill.py``), which more
than makes up the density:

=====================  ===============  ===============
Figure                 Run on 846368a   Run on bd67d61
=====================  ===============  ===============
M2Fil.a1 markers       56,494           0
M3Fil.a1 markers       45,749           0
Metal2 density         36.62%           37.19%
Metal3 density         53.69%           55.20%
=====================  ===============  ===============

Only the GDS stages and the sign-off ran again, since no input of the earlier stages changed.

The second run, on commit bd67d61, passed DRC, and every check but one passed; that one was the
pending row for DRC, under which nothing failed any more::

    FAIL  drc          3 of 4 items passed, 2766 s
        fail pending/*: nothing fails under the pending row tdc_chip:drc:*: remove the row
    SIGNOFF FAIL tdc_chip (not signed off): 28 passed; failed: drc; not applicable: frozen, ...

Its figures were written to ``runs/signoff.csv`` with ``--record``. The third run, on commit
ebf4248 with the row removed and the record committed, gave the verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 3322 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the project's own target checks passed after it::

    FIGURE line_delay_min_ns 10.028
    Clock: slow core_clk skew 0.265 ns, at most 0.6
    Clock: slow core_clk insertion 2.128 to 2.393 ns (mean 2.239) over 6856 registers, at most 3.5
    Clock: slow worst sample skew 9.6 ps over 16 lines, at most 50
    Clock: fast worst sample skew 4.0 ps over 16 lines, at most 50
    Clock: slow SRAM clocks lead their read registers by 0.396 ns or more
    PASS: starting utilization 51.9% of the core left after SRAMs, halos and keep-out
    scan_shift: PASS
    reset_xcheck: PASS
    target checks passed

==============================  ==========================
Figure (run on ebf4248)         Value
==============================  ==========================
Worst setup slack, every mode   0.000 ns (met)
Worst hold slack                +0.047 ns (func, slow)
Power on the bench workload     76.9 mW (38.3 mW in pads)
Static IR drop                  0.46% (5.5 mV)
Coverage                        99.3% lines, 97.6% branches
Mutants caught                  86.7% of 30, 85% of 20
DRC markers, LVS                0, pass
==============================  ==========================

Not checked by this run: the flow's SDC after the floorplan leaves out the false path from the
uplink's DDR flops to the uplink ports, since the scan swap replaces those flops, so the flow's own
placement and tree stages time those paths; the tree stage sources the full SDC again, and
sign-off reads it whole.

A fourth whole run, on commit 9f6cb17 with five new bench checks for the mutant survivors and no
other change, gave SIGNOFF PASS again (30 checks), with 93.3% of 30 mutants and 95% of 20 in
control caught (86.7% and 85% before), coverage of 99.4% of lines and 97.8% of branches, and every
target check passing. Its survivors: a read-data register whose reset is never seen, a clock
gate's test enable, and a frame counter condition that only histogram words can reach.
