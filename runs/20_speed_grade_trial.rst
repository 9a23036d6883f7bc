Run 20: the 7.5 ns trial
========================

Run 20 took release 1.1's function through the whole flow with the core clock at 7.5 ns, to see which path groups
a 133.33 MHz grade breaks before anything is changed for it. It ran on commit b090bba: the RTL of release 1.0 with
the frame-abort fix folded in, ``constraints/func.sdc`` at 7.5 ns with the core outputs' budget at -4.5 ns (12 ns
from the clock pad, as before), and the flow, floorplan, scan, clock gates, 5% OCV and 250 ps of setup uncertainty
unchanged. Synthesis, placement and the routed layout took 9 minutes on 8 threads (``make final``).

Groups are those of run 18. At placement they come from ``flow/timing_groups.tcl`` on the placed database with
ideal clocks and estimated wires. After routing they come from the sign-off's timing of the 133.33 MHz
configuration (``signoff run signoff/tdc_chip_133.toml --only timing``), read by ``checks/timing_groups.py``.

Setup at the slow corner, functional mode, slack in ns with the endpoint count:

===================================  ====================  ====================  ====================
Group                                1.1 at 8.51 (run 19)  Run 20, placed        Run 20, sign-off
===================================  ====================  ====================  ====================
core_clk register to register        0.976 (5623)          0.470 (5623)          0.438 (5623)
SRAM read data                       1.378 (192)           0.126 (192)           0.498 (192)
SRAM address and write ports         1.247 (387)           2.067 (387)           1.242 (387)
clock gate enables                   2.426 (77)            1.835 (77)            1.127 (77)
core_clk reset recovery              2.030 (6854)          0.866 (6854)          0.799 (6854)
crossing core_clk to link_clk        4.917 (23)            2.466 (23)            2.445 (23)
rst_n bound                          4.521 (7)             3.052 (7)             2.569 (7)
laser_fire, laser_en, frame_done     3.268 (3)             4.370 (3)             2.720 (3)
uplink window (ul_data, ul_frame)    0.150 (9)             ideal clock           0.143 (9)
scan data inputs (SCD)               5.515 (7245)          4.583 (7245)          4.817 (7245)
lockup latches                       0.000 (4)             0.000 (4)             0.000 (4)
===================================  ====================  ====================  ====================

Every other group has more than 2.5 ns to spare. Hold at sign-off is at least +0.079 ns (SRAM address and write
ports, fast corner), and the timing group of the sign-off passed, 8 of 8 checks.

No group fails, so nothing in the RTL or the floorplan was changed for the grade. Synthesis at 7.5 ns built the
walk correction's multiply, the worst path of run 19, faster: its paths from ``walk_shift`` no longer appear among
the worst. The worst register paths at sign-off now run from the correction pipeline's ``reference_ps`` through a
38-cell subtraction into ``stage3_arrival``::

    1. slack 0.438  u_core.u_correction.reference_ps[2]$_DFF_PN0_/Q  to  u_core.u_correction.stage3_arrival[33]$_DFF_PN0_/D
       launch clock 2.076, data 6.319 through 38 cells, arrival 8.395, required 8.833

The SRAM read paths are the macros' own clock-to-output (6.25 to 6.36 ns at the slow corner) into a register beside
the pins, which the floorplan already gives. At placement they read only +0.126 ns with ideal clocks, and +0.498 ns
once the tree delivers each SRAM clock at least 0.41 ns ahead of its read register at the slow corner, as the clock plan asks. The
uplink window does not depend on the core period.

The function of the 133.33 MHz configuration (``--only lock,design,bench``) passed every bench run but ``control``,
which fails in its own set-up::

    fail run/test=control: BENCH FAIL, after: 501.393 us: ERROR: abort latency calibration: no dl_clk edge in the
    middle of a core cycle within 4000 link cycles

The bench looks for a ``dl_clk`` edge within 50 ps of the middle of a core cycle. At 7.5 ns against ``dl_clk``'s
20 ns, each link edge falls 5 ns later in the core cycle than the one before, so the edges take only three phases,
2.5 ns apart, and none lies in that window. The design is not involved, and the same run passes at 8.51 ns. The
bench is locked for this release, so the run, and the coverage, mutant and gate-level runs that need it, stand in
``tb/pending`` for the 133.33 MHz configuration.

What followed: the layout is kept as it is, and the spare cells of run 21 are added to it.
