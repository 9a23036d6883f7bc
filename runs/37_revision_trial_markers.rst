Run 37: all four sign-offs pass, the revision trial fails
==========================================================

Run 37 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 03233b3 with an empty build
folder and an empty HOME. Against run 36 (38cb033) it adds the final DEF step that joins split nets
(e874f18), the compact levels' renewed record, and a frame in the bench run ``histogram`` whose trails come at the
end of the trail wait (first seen at *L* + 1025, taken, and *L* + 1026, discarded).
Both dies built in 11 minutes, the 7.5 ns pair signed off in 42 minutes and the 8.51 ns pair in 40, 7 threads each,
and the whole run took 95 minutes. Every sign-off passed::

    SIGNOFF PASS tdc_chip_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact: 31 passed; not applicable: frozen, rebuilt, levels

Each level caught all 10 planted faults, held the record (18 of 18) and met its goals. The parasitics check that
failed in run 36 passed on both dies, and the compact die's wire length (2,222 mm) matched its renewed record. The
own target checks of both dies passed. The run ended with status 2 in the last step, the revision trial on the
compact die::

    Trial: u_core.u_registers._0817_/A2 from u_core.u_registers.u_revision_tie_2 (sg13g2_tielo) to u_core.u_registers.u_revision_spare_2 (sg13g2_tiehi)
    Trial: held the wires of 39544 other nets
    Route: 2 markers in the router's report
    CHECK FAIL: 2 router markers

Cause
-----

The router's report names a Metal2 short against ``u_core.u_registers._0108_`` and a Metal2 spacing marker against
``u_core._2602_``, both at the spare's pin (819.3, 1396.6 um). Bit 2's gate, tie cell and spare sit in three rows
one over the other, as placed, but two other nets run Metal2 wires over the spare's pin: ``u_core._2602_``
horizontally at y = 1396.92 um and ``u_core.u_registers._0108_`` vertically at x = 819.36 um and horizontally at
y = 1396.50 um. The Metal3 blockage over the revision cells keeps those nets on Metal2 there, and nothing reserves
the spare's track. With every other net held, the router could reach the pin only through them. The trial
last passed on run 35's compact layout, before the spare-placement fix of 38cb033 moved cells and wires of the
compact die; run 36 did not reach it.

Fix
---

The trial now frees the nets that the router's markers name and routes again, for up to three rounds, with the
Metal3 blockage still in place (886764e). Its GDS layer check, unchanged, refuses any change above Metal2. On run 37's
compact database one round freed the two nets and left no marker. The trial's GDS changed Metal1, Via1 and Metal2
alone, the planted Metal3 change was refused, the revision cells read 0x07 and the trial's netlist was proven equal
to the RTL at 0x07. The specification and the integration notes now say that a revision step may move such wires on
Metal1 and Metal2. Reserving the track in the base layout would have changed every routed layout again and was not
tried.

The figures of run 37 are those of run 38, whose layouts are byte for byte the same.
