Release bars on the frozen layout
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit eb6782d with an
empty ``build/`` and the specification's new limits copied in, which add the die-area goal of the
frozen outline. The release bars leave nothing open and do not count an extra bench. The run took
60 minutes on 8 threads from synthesis to the last target check.

The verdict was SIGNOFF PASS, with the goal met::

    PASS  slack        39 of 39 items passed, 202 s
    PASS  drc          3 of 3 items passed, 1894 s
    PASS  lvs          26 of 26 items passed, 2186 s
    PASS  mutants      2 of 2 items passed, 2568 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

=====================================  ============================
Figure                                 Release bars, eb6782d
=====================================  ============================
Die area (goal at most 5,116,644 um2)  5,116,644 um2
Setup, worst of both modes             0.000 ns (a lockup latch)
Hold, worst of both modes              +0.047 ns (func, slow)
Uplink window, slow                    +0.090 ns after, +0.047 ns before the edge
Power, bench workload                  76.9 mW
Static IR drop                         0.46% (5.5 mV)
DRC markers                            0
=====================================  ============================

Every figure equals run 14's, since no input of the flow changed, so the flow repeats exactly
from a clean checkout. The run decided that the released design needs no change to meet the
release bars, and that the remaining work is the closure items: the kit's fill, the flow's
constraints after the scan swap, the planted faults of the project's own checks, which the faults
group judged N/A here, and the uplink window's margin.
