Release 1.1: the frame-abort ECO
================================

Release 1.1 fixes the shot-and-abort fault of release 1.0 by a functional ECO on the routed 1.0 database, and
mends several weaknesses of release 1.0. The release run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on
commit 6e00988, from a clean clone with an empty build folder and an empty HOME. It rebuilt release 1.0, held its
database to the sums that commit 6b0969d builds, and signed it off; then it applied the patch, ran the ECO and signed
that off. Both configurations gave SIGNOFF PASS with the release bars, every planted fault was caught, and the own
target checks passed on both layouts. It took 91 minutes on 8 threads::

    build/flow/final/tdc_chip.def: OK
    SIGNOFF PASS tdc_chip: 31 passed; not applicable: frozen, rebuilt, levels
    target checks passed
    SIGNOFF PASS tdc_chip_eco1: 32 passed; not applicable: rebuilt, levels
    ECO target checks passed

The check before the fix
------------------------

The control run of the bench now places a ``shot_sync`` edge one cycle before, in and one cycle after the cycle in
which an abort takes effect, each followed by the next frame at the earliest start that the interface allows. A
pins-only bench cannot see the abort's cycle, so it measures the shot latency and the drain in a calibration frame,
launches every abort packet half a ``dl_clk`` cycle from an edge so that it takes effect a fixed number of cycles
later, and then proves each placement from the rise of ``frame_done``. A missed placement fails the run.
RANGE_CYCLES is 20,000, longer than the 9,906 to 9,999 cycles from an abort to the next frame's first shot, so a
window left open would swallow that shot. The earlier attempt at this check had stopped in zero simulated time; the
new one bounds every wait and advances time in each.

On the RTL of release 1.0 the control run fails 7 of its 281 checks, and the other 11 runs pass::

    ERROR: shot edge in the abort's cycle: shot edge in the cycle of the abort fired the laser at edge 60830
    ERROR: SHOT_COUNT after the shot edge in the abort's cycle: expected 0x0 (0), chip gave 0x1 (1)
    ERROR: shot edge one cycle before the abort: shot edge 1 cycle(s) before the abort gave no laser fire at edge 70829
    ERROR: first shot of the frame after the shot edge in the abort's cycle not taken

The edge one cycle before fails on 1.0 only because the window that the earlier edge left open swallows it. With
the patch every run passes, and the sign-off's fault ``abort_check_on_release_1_0``, which builds the patched bench
against the 1.0 RTL, fails the control run. The control run grew from 433 to 953 us of simulated time, and all 12
runs took about 13 s together in the bench check, against the 40 s that the sign-off allows.

The netlist difference
----------------------

``flow/eco_diff.py`` compares the synthesis of the patched copy with that of 1.0 register by register, by the set
of registers and inputs that reach each one through logic::

    Netlist difference: 7262 registers and macros compared, 63 with another fan-in
    Netlist difference: 57 registers gain 1 sources and lose 0
        gains u_core.u_registers.frame_abort$_DFF_PN0_
    Netlist difference: 33345 cells before, 33289 after

The 57 are the shot, fire stamp, laser and ignored-shot counters that ``shot_rise`` feeds. The other 6 (one
calibration state bit, four increment valid bits and one CRC bit) differ by the restructuring of synthesis alone.
The sign-off's equivalence proves the ECO's netlist, which is the 1.0 netlist with one gate whose fan-out reaches
none of those 6, equal to the new synthesis, so their function is unchanged.

The ECO
-------

In the 1.0 database the synchronized shot drives the edge detector ``u_acquisition._1805_`` (a ``sg13g2_nand3b_1``
that also reads ``shot_previous``), the D pin of ``shot_previous`` and a scan input. The ECO stage
(``flow/eco_frame_abort.tcl``) puts ``eco_frame_abort_gate``, a ``sg13g2_nor2b_1`` giving the shot and not the
abort, in front of the edge detector, and refuses to go on unless every register of the difference is reached from
the gate (it reaches 73: the 57 and the 16 bits of ``window_remaining``, which already read the abort).

The first placement took the nearest filler run, 2.6 um from the edge detector. The sign-off counted 6 nets
rerouted against the target of 3: a Metal1 wire of ``u_calibration._0199_`` crossed the gate's site and had to
move, the edge detector's output moved with the freed track, and the router swapped a via of
``channel[4].u_fifo.write_index`` 280 um away on the shot net's new path. The stage now takes the nearest filler
run that no other net's Metal1 or Metal2 wire crosses. It passed over 34 nearer runs and placed the gate at
(981.12, 1300.32) um, 21.3 um from the edge detector, in the sites of ``FILLER_251_1314``, with two new fillers in
the rest. Only the three nets of the change were then routed again, and the router's checker and the antenna check
found nothing. The stage takes 2 s.

.. image:: eco_area.png
   :width: 320
   :alt: The ECO's gate and its three nets

``eco_area.png`` shows the 40 um around the gate (green) and its three nets (yellow) in the release run.

The sign-off's frozen check keeps ports, pins, pin order, outline, the clock tree and placement unchanged, and its
figures meet the targets that the specification derives from the change:

==============  ======  ======
Figure          Target  Run 19
==============  ======  ======
cells_added     1       1
cells_moved     0       0
cells_removed           0
cells_resized           0
nets_rerouted   3       3
==============  ======  ======

The check counts no filler cell, and it refuses a ``[frozen] except`` name that matches no change
(``frozen.except names that match no change: FILLER_253_1280``, for the filler of the first placement), so the
replaced filler is named here rather than under except, and the configuration's reason says why. Through the gate the worst setup slack at the slow corner is
+3.67 ns (to ``fire_count[15]``) and the worst hold slack +1.36 ns.

Fill kept out of hard cells
---------------------------

The ECO's GDS stage draws the kit's no-fill markers over the outline of every SRAM, pad cell, corner, pad filler
and bond pad on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (12 merged polygons, 2,459,926 um2).
``flow/hard_cell_check.py`` counts fill shapes inside those outlines. On the 1.0 GDS it fails::

    CHECK FAIL: 50825 fill shapes inside hard cells

(40,133 on Metal1, 5,118 on TopMetal1, 5,574 on TopMetal2), and on the 1.1 GDS it finds none; the sign-off's fault
``fill_in_hard_cells`` puts the 1.0 GDS in the ECO's place and sees the check fail. GatPoly takes no marker over
the hard cells: a first version drew one, and the kit's GatPoly filler deck then gave 36 GFil.i markers, since
that rule allows no GatPoly no-fill marker wider than 400 um and the ring and the SRAMs are wider. GatPoly fill
still stays out of them, because the project's tiles keep 1.4 um from every cell outline.

==========  ========  ======  ======
Layer       Limit     1.0     1.1
==========  ========  ======  ======
Activ       35 to 55  38.06   38.06
GatPoly     15        15.69   15.69
Metal1      35 to 60  42.07   36.48
Metal2      35 to 60  37.16   37.16
Metal3      35 to 60  55.15   55.15
Metal4      35 to 60  50.58   50.57
Metal5      35 to 60  50.64   50.64
TopMetal1   25 to 70  47.84   42.72
TopMetal2   25 to 70  40.83   35.18
==========  ========  ======  ======

Density in % of the die, from the kit's density deck; no window marker on either GDS. Metal1 is left 1.48 points
above its minimum.

Release 1.0 against release 1.1
-------------------------------

Both columns are from run 19.

===================================  ==================  ==================
Figure                               1.0                 1.1
===================================  ==================  ==================
Setup, core_clk register paths       +0.976 ns           +0.976 ns
Setup, SRAM read data                +1.378 ns           +1.378 ns
Setup, laser_fire, laser_en          +3.268 ns           +3.268 ns
Setup, worst                         0.000 ns (latch)    0.000 ns (latch)
Hold, worst                          +0.067 ns           +0.067 ns
Uplink window, slow                  +0.150 / +0.101 ns  +0.150 / +0.101 ns
Line delay, shortest, fast           10.030 ns           10.030 ns
Sample skew, worst line              10.3 / 4.2 ps       10.3 / 4.2 ps
Core skew, slow / fast               0.269 / 0.099 ns    0.269 / 0.099 ns
Cells at synthesis                   33,310              33,254
Cells placed                         39,984              39,985
Wire length                          2,149,324 um        2,149,474 um
Power                                76.954 mW           76.955 mW
IR drop, VDD                         0.456%              0.456%
DRC markers, LVS                     0, pass             0, pass
===================================  ==================  ==================

The synthesis of the patch has 56 cells fewer, but the layout is the 1.0 layout with one gate, so only that gate
and 150 um of rerouted wire show in the layout's figures. One port path moved: in the sign-off, ``frame_done`` leaves
8.438 ns after the core_clk pad at the slow corner against 8.514 ns in 1.0, of 12 ns allowed. The flow's timing of
the two layouts shows why: the load on its register's output fell from 0.115 to 0.104 pF. That net's own wires are unchanged, so the difference is its
coupling to one of the three rerouted nets. ``doc/budget_sheet.rst`` is generated from this run's ECO sign-off.

Other changes since 1.0
-----------------------

* Each corner's timing model now carries the I/O voltage of that corner's pad library. The model writer gives
  every supply the core's voltage, which left IOVDD at 1.08 V in the slow model; ``checks/model_voltage.py``
  refused that model (``Model voltage: FAIL, ... gives IOVDD 1.08 V, its corner 3.0 V``) and passes the new ones,
  and the hand-off step refuses a model that fails it.
* The line runs now calibrate every channel from fronts at codes 58 and 59 on the shortest and longest lines; they
  pass on the 1.0 RTL, and a planted decoder fault that reports a trail marker at 59 as 58, which the earlier bench
  missed, fails ``line_fast`` on every channel.
* 1.0's database, rebuilt by this run, equals the one that commit 6b0969d builds: ``make check-release-1.0``
  compares the synthesized netlist, final DEF, routed netlist and parasitics with ``eco/release_1_0.sha256``, and
  fails on the ECO's DEF in their place.
* The synthesis tool's command and messages left ``runs/07``, and the checks include the equivalence rules through
  the tools' make include.

Not checked
-----------

The ECO's sign-off reads the same limits as 1.0's, and the notes of run 18 still hold: no capture-mode timing,
ATPG or fault coverage, only static IR drop of the core rails, and timing models without ``-through`` and ``-to``
exceptions. No bench run drives a front first seen at code 60, which the shortest legal line allows.
