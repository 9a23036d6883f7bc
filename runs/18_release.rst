Release 1.0
===========

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 6b0969d with an empty
``build/`` and an empty home folder, beside the specification's lock. It rebuilt the chip from the RTL, wrote the
hand-off views and the pictures, ran the whole sign-off with the release bars, and ran the project's own target
checks. It took 78 minutes on 8 threads, while another run shared the machine.

First attempt
-------------

The same run on commit 4fa0d39 failed one check, while every other check that it reached passed::

    FAIL  electrical   13 of 19 items passed, 165 s
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_uplink/X 9 (at most 8)

The uplink's own clock branch (run 15) hung the ten DDR selects on one buffer, and the centring step then moved
the forwarded clock's select one level up, which left nine on it, over the cells' fanout limit of eight that the
flow's own timing does not judge. The branch now has two buffers, each driving the selects of one half of the
east edge by height (``flow/clock_adjust.tcl``). That run also showed that the kit's fill passes DRC, LVS and the
density deck. Its faults group caught six of the seven planted faults and judged the seventh, the outline drift,
an error::

    ERROR faults       6 of 7 items passed, 572 s
        error outline_drift: the command prints 'derive the outline again' without the fault too

The words were those of the refused outline, but make echoes the check's command on a clean copy, and that
command greps for the same words. The fault now expects the refusal's own figure text, "more than 3% from the
frozen", which nothing prints on a clean copy. A run on commit ebd3b4f with the branch split was stopped for the
same reason before its faults group.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 289 s
    PASS  slack        39 of 39 items passed, 299 s
    PASS  lvs          26 of 26 items passed, 2179 s
    PASS  drc          3 of 3 items passed, 2693 s
    PASS  mutants      2 of 2 items passed, 2896 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 474 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdc_chip: 31 passed; not applicable: frozen, rebuilt, levels

=====================================  ========================================================
Figure                                 Run 18
=====================================  ========================================================
Die area (goal at most 5,116,644 um2)  5,116,644 um2
Setup, worst of both modes             0.000 ns at a lockup latch; core_clk registers +0.976 ns
Hold, worst of both modes              +0.067 ns
Uplink window, slow, sign-off          +0.150 ns setup and +0.101 ns hold
Power, bench workload                  77.0 mW
Static IR drop                         0.46% (5.5 mV) on VDD, 0.34% (4.1 mV) on VSS
Placed cells                           39,984
DRC markers                            0
Planted faults                         all 7 caught
=====================================  ========================================================

Worst paths by group
--------------------

Setup reads 0.000 ns in sign-off because a lockup latch borrows. ``checks/timing_groups.py`` reads the sign-off's
own per-endpoint table (``sta.tsv``) and path reports of this run and gives the worst slack of each group, with the
lockup latches apart. Each endpoint counts in the group of its own worst path, since the table keeps one path an
endpoint.

Setup at the slow corner, slack in ns with the number of endpoints:

===================================  =============  =============
Group                                func           shift
===================================  =============  =============
core_clk register to register        0.976 (5623)   18.303 (6018)
SRAM read data                       1.378 (192)    32.868 (192)
SRAM address and write ports         1.247 (387)    32.737 (387)
clock gate enables                   2.426 (77)     33.916 (77)
scan data inputs (SCD)               5.515 (7245)   37.005 (7245)
link_clk register to register        8.007 (375)    none
crossing core_clk to link_clk        4.917 (23)     none
crossing link_clk to core_clk        5.041 (68)     none
uplink window (ul_data, ul_frame)    0.150 (9)      none
laser_fire, laser_en, frame_done     3.268 (3)      none
scan_out                             4.404 (4)      4.404 (4)
downlink inputs (dl_data, dl_frame)  4.053 (10)     17.590 (15)
scan_in                              6.828 (8)      9.412 (4)
hit bound                            10.311 (1032)  10.311 (1032)
shot_sync bound                      7.027 (2)      7.027 (2)
rst_n bound                          4.521 (7)      11.680 (7315)
core_clk reset recovery              2.030 (6854)   none
link_clk reset recovery              6.104 (393)    none
lockup latches                       0.000 (4)      0.000 (4)
===================================  =============  =============

Hold, slack in ns:

===================================  ============  ============  ============  ============
Group                                func slow     func fast     shift slow    shift fast
===================================  ============  ============  ============  ============
core_clk register to register        0.308 (5623)  0.116 (5623)  0.222 (6018)  0.067 (6018)
SRAM read data                       4.163 (192)   1.453 (192)   4.163 (192)   1.453 (192)
SRAM address and write ports         0.305 (387)   0.109 (387)   0.305 (387)   0.109 (387)
clock gate enables                   0.834 (77)    0.286 (77)    0.834 (77)    0.286 (77)
scan data inputs (SCD)               0.294 (7245)  0.095 (7245)  0.294 (7245)  0.095 (7245)
link_clk register to register        0.461 (375)   0.139 (375)   none          none
uplink window (ul_data, ul_frame)    0.101 (9)     0.319 (9)     none          none
laser_fire, laser_en, frame_done     6.085 (3)     2.345 (3)     none          none
scan_out                             5.976 (4)     2.290 (4)     3.976 (4)     0.290 (4)
downlink inputs (dl_data, dl_frame)  0.617 (10)    0.812 (10)    none          none
scan_in                              none          none          0.706 (4)     1.409 (4)
core_clk reset removal               1.313 (6854)  0.498 (6854)  none          none
link_clk reset removal               0.980 (393)   0.357 (393)   none          none
lockup latches                       0.786 (3)     0.230 (3)     0.786 (4)     0.230 (4)
===================================  ============  ============  ============  ============

Five worst core_clk register-to-register setup paths, functional mode, slow corner:

::

    1. slack 0.976  u_core.u_registers.walk_shift[0]$_DFF_PN0_/Q  to  u_core.u_correction.walk_next[1][1]$_DFFE_PN0P_/D
       launch clock 1.853, data 6.983 through 28 cells, arrival 8.836, required 9.812
       slowest: u_core.u_correction._05974_/Y (sg13g2_a22oi_1) 1.192, u_core.u_correction._10449_/X (sg13g2_xor2_1) 0.541, u_core.u_registers.walk_shift[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.536
    2. slack 0.998  u_core.u_registers.walk_shift[0]$_DFF_PN0_/Q  to  u_core.u_correction.walk_next[2][1]$_DFFE_PN0P_/D
       launch clock 1.853, data 6.864 through 26 cells, arrival 8.717, required 9.715
       slowest: u_core.u_correction._05974_/Y (sg13g2_a22oi_1) 1.192, u_core.u_correction._10449_/X (sg13g2_xor2_1) 0.541, u_core.u_registers.walk_shift[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.536
    3. slack 1.037  u_core.u_registers.walk_shift[0]$_DFF_PN0_/Q  to  u_core.u_correction.walk_next[4][3]$_DFFE_PN0P_/D
       launch clock 1.853, data 6.917 through 26 cells, arrival 8.770, required 9.807
       slowest: u_core.u_correction._05974_/Y (sg13g2_a22oi_1) 1.192, u_core.u_correction._10449_/X (sg13g2_xor2_1) 0.541, u_core.u_registers.walk_shift[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.536
    4. slack 1.038  u_core.u_registers.walk_shift[0]$_DFF_PN0_/Q  to  u_core.u_correction.walk_next[7][4]$_DFFE_PN0P_/D
       launch clock 1.853, data 6.825 through 26 cells, arrival 8.678, required 9.716
       slowest: u_core.u_correction._05974_/Y (sg13g2_a22oi_1) 1.192, u_core.u_correction._10449_/X (sg13g2_xor2_1) 0.541, u_core.u_registers.walk_shift[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.536
    5. slack 1.038  u_core.u_registers.walk_shift[0]$_DFF_PN0_/Q  to  u_core.u_correction.walk_next[6][3]$_DFFE_PN0P_/D
       launch clock 1.853, data 6.919 through 27 cells, arrival 8.771, required 9.810
       slowest: u_core.u_correction._05974_/Y (sg13g2_a22oi_1) 1.192, u_core.u_correction._10449_/X (sg13g2_xor2_1) 0.541, u_core.u_registers.walk_shift[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.536

What limits them: the worst core_clk paths run from the register file's walk-table shift value through the walk
correction's multiply and add (about 21 cells, of which an a22oi and a nand3 take 1.7 ns), and the bank's
same-bin forwarding into the saturating count; the SRAM read paths are set by the macros' clock to read data
(6.25 to 6.36 ns at the slow corner); the uplink window by the pads and the variation of the shared link path
(run 15); hold by the uplink window and by the scan data inputs at the fast corner.

A lockup latch on a functional path
-----------------------------------

Each lockup latch (``sg13g2_dllrq_1``) joins two chain segments of different clock edges or domains. The stitch
connects its D pin to the net of the last flop of the first segment, which is a functional net: ``scan_lockup_0``
takes D from ``u_link_rx.data_capture[0].u_capture.fall_q``, whose output also feeds ``u_link_rx.high_nibble[0]``.
Its Q drives only the scan input (SCD) of the next segment's first flop. The latch has no scan-enable pin, so
holding ``scan_en`` at 0 changes nothing in it, and its D-to-Q and setup arcs stay timed in both modes. The data
leaves ``fall_q`` on link_clk's falling edge, the same edge that opens the latch, and arrives after the latch has
opened, so the timer borrows the difference and by definition reports exactly 0 at D, and charges the borrowed
time to the path from Q, which has several nanoseconds to spare (table above). The scan flop's SCD setup check is
conditioned on SCE in the Liberty, and its hold check is not, and the sign-off timer times every SCD endpoint in
the functional mode, so the zero is not a hidden violation and no exception is needed. None was added.

Constraints after the scan swap
-------------------------------

The flow now reads the constraints again after the scan swap, so that the placement and tree stages keep the
uplink's false path from its DDR hold flops to the uplink ports. ``make check-exceptions`` compares the cells that
this false path names in each stage's written constraints with those of the sign-off's timer::

    Exception: sign-off times 22 uplink hold flops as false paths to the uplink ports
    Exception: build/flow/orfs/results/ihp-sg13g2/tdc_chip/base/2_floorplan.sdc: 22 cells, the same
    Exception: build/flow/orfs/results/ihp-sg13g2/tdc_chip/base/3_place.sdc: 22 cells, the same
    Exception: build/flow/orfs/results/ihp-sg13g2/tdc_chip/base/4_cts.sdc: 22 cells, the same
    Exception: build/flow/orfs/results/ihp-sg13g2/tdc_chip/base/5_1_grt.sdc: 22 cells, the same
    Exception: build/flow/orfs/results/ihp-sg13g2/tdc_chip/base/5_route.sdc: 22 cells, the same
    Exception: PASS

Before the change the floorplan, placement and tree stages' constraints held none of the 22 cells; the check fails
on such a file, as it did on the placed constraints of run 16.

Uplink window
-------------

``make uplink-budget`` on this layout::

    Uplink budget: slow setup window 1.000, uncertainty 0.050, data after clock 0.183, OCV 0.700, slack 0.067 ns (timer 0.067)
    Uplink budget: slow hold window 1.000, uncertainty 0.050, clock after data 0.298, OCV 0.599, slack 0.052 ns (timer 0.052)
    Uplink budget: fast setup window 1.000, uncertainty 0.050, data after clock 0.353, OCV 0.283, slack 0.314 ns (timer 0.314)
    Uplink budget: fast hold window 1.000, uncertainty 0.050, clock after data 0.400, OCV 0.244, slack 0.306 ns (timer 0.306)

Faults
------

    PASS  no_reset: the command exited with 2 and printed 'unknown control output'
    PASS  floorplan_faults: the command exited with 2 and printed 'FLOORPLAN CHECK FAIL: 4 faults'
    PASS  outline_drift: the command exited with 2 and printed 'more than 3% from the frozen'
    PASS  short_line: the command exited with 2 and printed 'LINE DELAY FAIL'
    PASS  swapped_pads: the command exited with 2 and printed 'mismatches between doc/pin_list.csv'
    PASS  cut_scan_chain: the command exited with 2 and printed 'Scan shift: FAIL'
    PASS  clock_gate_test_enable: caught by bench:run/test=control: BENCH FAIL, after: 416.973 us: ERROR: register 0x05 after scan shift: expected 0xe4 (228), chip gave 0x1b (27)

Not checked
-----------

Capture-mode timing, ATPG and fault coverage, dynamic IR drop, electromigration and crosstalk were not run. The
shot-and-abort fault listed in the README has no bench check.
