Run 32: the release run of 3.0
==============================

Run 32 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit e2494a3 with an empty build
folder and an empty HOME. Commit e2494a3 differs from 07523c9, the commit of run 31, only in where the compact die's
own checks write their logs. The run built both dies side by side in 10 minutes, signed off the 7.5 ns pair in 51
minutes and the 8.51 ns pair in 50 minutes, 7 threads each, and ran the own target checks of both dies and the
revision trial in 8 minutes. The whole run took 119 minutes and ended with status 0::

    SIGNOFF PASS tdc_chip_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact_133: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdc_chip_compact: 31 passed; not applicable: frozen, rebuilt, levels

Each level caught all 10 planted faults and held the record of run 29 (18 of 18), and met its goals (3 of 3 on the
frozen die, 4 of 4 on the compact die). Every figure in the four reports equals run 29's and run 31's, the
simulation times apart, and the hand-off views of both dies equal run 31's but the GDS, whose stream carries its
write time.

The own target checks passed on both dies, now with their logs in ``build/flow/checks`` and
``build/compact/checks``: the shortest line delay at the fast corner was 10.032 and 10.040 ns, the uplink window kept
+0.061 and +0.063 ns at slow setup and +0.043 and +0.037 ns at slow hold, and every planted fault of the checks was
refused. The revision trial stepped ID to 0x54444303 by one wire on Metal1, Via1 and Metal2 alone, refused the
planted Metal3 change, and proved its netlist equal to the RTL at that revision.

Release 3.0 is commit e2494a3.
