Run 33: reset trees and the compact die at 70%
==============================================

Run 33 designed the distribution of the core and link resets, took the compact die from 65% to 70% utilization,
and fixed what that outline brought out, on the sources from commit 9fb6cc0 to fd69645. Each step was judged on
both dies at 7.5 ns with ``make`` and ``make DIE=compact`` in folders of their own (7 threads), the trials through
detailed routing and the final timing, since the flow routes a die in about two minutes. The layouts of fd69645 were
then built side by side (``make signoff-views-both THREADS=7``) and their figures written to ``runs/signoff.csv``
by ``make signoff-pair-133 signoff-pair-117`` with ``SIGNOFF_FLAGS="--record --only
bench,size,placement,routing,power,slack,constrained,exceptions"``, the checks whose figures are recorded. The
whole sign-off of this layout is the release run, run 34.

Reset trees
-----------

Release 3.0 left the core reset to design repair, which built chains of up to 33 buffers to its 6,892 loads.
``flow/reset_tree.tcl`` now builds a tree of fanout 8 by location after global placement, marks it ``dont_touch``
and moves each synchronizer to the centre of its own loads (``doc/specification.rst``, Release 3.1, Reset
distribution). The placement log gives the tree of each die::

    Reset tree: core synchronizer (4 cells) moved to (844.2 1151.4), the centre of its 6892 loads
    Reset tree: core replaces 8 synthesis buffers and inverters by 989 cells in 5 levels over 6872 loads and 20 inverted loads (sg13g2_buf_4 428 sg13g2_buf_2 491 sg13g2_buf_16 15 sg13g2_buf_8 54 sg13g2_inv_4 1)
    Reset tree: link replaces 66 synthesis buffers and inverters by 58 cells in 3 levels over 394 loads and 0 inverted loads (sg13g2_buf_8 8 sg13g2_buf_2 16 sg13g2_buf_4 31 sg13g2_buf_16 3)

and ``checks/reset_tree.tcl`` finds the same trees on each final layout, with no other buffer on them, and refuses a
copy with a buffer planted on one leaf. The figures below come from ``make reset-report`` on the final layouts of
release 3.0 (run 29's builds) and of this run, at 7.5 ns, each corner on its own parasitics. Latency is counted
from the reset bypass's output; recovery at the slow corner and removal at the fast corner are the worst slack with
the constraints' 5% derate.

.. list-table:: Core reset before and after, 7.5 ns
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Frozen, 3.0
     - Frozen, 3.1
     - Compact 65%, 3.0
     - Compact 70%, 3.1
   * - Buffers and inverters
     - 1,721
     - 989
     - 1,632
     - 989
   * - Longest chain
     - 33
     - 5
     - 32
     - 5
   * - Latency, slow (ns)
     - 1.39 to 5.14
     - 0.90 to 1.31
     - 0.65 to 4.93
     - 0.93 to 1.43
   * - Latency, fast (ns)
     - 0.55 to 2.05
     - 0.36 to 0.55
     - 0.26 to 1.98
     - 0.37 to 0.58
   * - Recovery, slow (ns)
     - +1.211
     - +4.950
     - +1.335
     - +4.919
   * - Removal, fast (ns)
     - +0.683
     - +0.536
     - +0.462
     - +0.572
   * - Routed wire of the net (mm)
     - 122.9
     - 128.2
     - 113.6
     - 122.3
   * - Link reset: cells, chain, wire (mm)
     - 68, 13, 6.9
     - 58, 3, 9.8
     - 207, 28, 18.9
     - 58, 3, 8.0

.. list-table:: Latest core reset arrival per unit, slow corner (ns from the bypass)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Unit
     - Frozen, 3.0
     - Frozen, 3.1
     - Compact 65%, 3.0
     - Compact 70%, 3.1
   * - Delay lines (lead and trail)
     - 5.14
     - 1.20
     - 4.93
     - 1.26
   * - Channel front ends
     - 4.74
     - 1.19
     - 4.40
     - 1.27
   * - Event FIFOs
     - 4.74
     - 1.20
     - 4.31
     - 1.27
   * - Histogram banks
     - 4.31
     - 1.31
     - 3.32
     - 1.43
   * - Correction pipeline
     - 4.56
     - 1.20
     - 4.52
     - 1.31
   * - Calibration engine
     - 4.54
     - 1.18
     - 4.35
     - 1.31
   * - Acquisition control
     - 4.32
     - 1.18
     - 4.30
     - 1.43
   * - Arbiter
     - 4.42
     - 1.17
     - 4.08
     - 1.23
   * - Register file
     - 2.91
     - 1.20
     - 3.12
     - 1.31
   * - Downlink and uplink
     - 2.91, 2.65
     - 1.17, 1.14
     - 3.53, 2.68
     - 1.31, 1.37

The tree's wire is a little longer than the chains', since each group's buffer sits at its centre rather than
along a chain, and its buffers are fewer and smaller. Power is in run 34. No reset pin was tied off.

Compact macro plans at 70%
--------------------------

At 70% the core is 1,443.96 um square, 382 rows. With the reset tree, reset recovery no longer limits the outline,
and the 3.0 plan at 70% closed at 7.5 ns after routing. Its GDS then failed the kit's density deck on two 800 um
windows of Metal2, at 24.8% and 24.7% against the 25% local minimum (``M2Fil.h``). Both lie over the front-end band
and the west bank column. Measured on the filled GDS, the band's part of the window held 17.6% of Metal2 and the
SRAM column's 34.8%: the band's short routes leave few gaps that a 1 um fill tile can take at 0.42 um from drawn
Metal2.

.. list-table:: Trials of the compact plan at 70%, 7.5 ns, after routing
   :header-rows: 1
   :widths: 30 22 24 24

   * - Plan
     - Flow's worst setup slack
     - Metal2 in the two windows
     - Kept
   * - 3.0 plan (columns 40 um apart, 50 um from the east edge)
     - met
     - 24.80% and 24.67%
     - no, density
   * - Columns 70 um apart, west column 30 um further west
     - -0.593 ns (bank 5's increment to port B)
     - 24.97% and 24.68%
     - no, timing and density
   * - Columns 40 um apart, 80 um from the east edge
     - met
     - 25.89% and 26.33%
     - yes

The kept plan moves both bank columns 30 um west, 45 um into the band where the 3.0 plan reached 20 um. The fill's
Metal2 patterns were tried on the 3.0 plan's GDS first: 1 x 3 um and 1 x 2 um tiles along the vertical routes raised
the windows by 0.3 to 0.4 points, and longer strips lowered them, so the kept fill adds the short ones and the plan
does the rest. The derivation of the densest outline that the kept plan allows (70%) is in the specification.

Closing the kept plan
---------------------

The first sign-off of the kept plan at 7.5 ns failed its electrical check on four pins::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.channel[3].u_bank.u_sram.u_macro/A_ADDR[4] 0.6426 ns (at most 0.5952), pad_28_test_mode.u_pad/p2c 1.23 ns (at most 1.2)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.channel[5].u_bank.u_sram.u_macro/A_DOUT[10] 65.01 fF (at most 64)

The flow's extraction read the three SRAM pins a few percent lower, and held ``test_mode`` constant by case
analysis, which gives its 3 mm net no slew at all. The ECO stage now buffers every net over a limit at 10% more
capacitance than the slow corner's, with the mode ports timed; a quick sign-off of the electrical, slack, corners
and parasitics checks then passed. The own target checks found the compact die's revision bit 5 with its tie cell
4 um off its gate's pin and its net on Metal3; the flow now moves the gate to a column at which all three rows are
clear. That move changed the compact die's placement, and routing then left register paths short in three builds:
by 0.289 ns and 0.006 ns with the first two forms of the revision fix, and by 0.178 ns with a 0.1 ns setup margin
for repair, which was dropped. Each miss came from a drive-1 gate that routing left on a long wire::

    5    0.138    0.873    0.699    4.947 ^ u_core._4522_/Y (sg13g2_nand2_1)
    3    0.106    1.367    1.156    5.460 ^ u_core.u_link_rx._1115_/Y (sg13g2_xnor2_1)

The ECO stage now also sizes up, one cell at a time, the driver that gains a register path under 0.05 ns the
most. On the kept build it made one move and buffered four nets::

    ECO: u_core.u_link_rx._1141_ to sg13g2_nor2_2, u_core.u_link_rx.packet_overflow_count[1]$_DFF_PN0_/D from -0.005 to 0.071 ns
    ECO: eco_limit_buffer_0 (sg13g2_buf_16) on _015_
    ECO: eco_limit_buffer_1 (sg13g2_buf_8) on net3694
    ECO: eco_limit_buffer_2 (sg13g2_buf_4) on u_core.channel[1].u_bank._067_
    ECO: eco_limit_buffer_3 (sg13g2_buf_4) on u_core.channel[0].u_bank._024_

On the frozen die both steps find nothing, and its final DEF, routed database and netlist are byte for byte those
of the build before them.

Density
-------

At 0.42 um apart, the frozen die's 5 um Metal4 tiles held Metal4 at 59.24%. At 0.8 um apart they hold 57.49%, and
the frozen die's windows keep their minimum with the small tiles.

.. list-table:: Density of the final GDS, the kit's density deck, no marker on either die
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Limits
     - Frozen die
     - Compact die
   * - Activ
     - 35 to 55%
     - 39.46%
     - 39.02%
   * - GatPoly
     - at least 15%
     - 20.02%
     - 18.51%
   * - Metal1
     - 35 to 60%
     - 39.85%
     - 38.89%
   * - Metal2
     - 35 to 60%
     - 37.85%
     - 36.30%
   * - Metal3
     - 35 to 60%
     - 55.07%
     - 54.70%
   * - Metal4
     - 35 to 60%
     - 57.49%
     - 56.46%
   * - Metal5
     - 35 to 60%
     - 50.26%
     - 50.15%
   * - TopMetal1
     - 25 to 70%
     - 42.72%
     - 42.68%
   * - TopMetal2
     - 25 to 70%
     - 35.18%
     - 35.29%

Every layer stands at least 2 points from each bound but Metal2 on the compact die, 1.30 points above its minimum,
for the reasons in the specification (Release 3.1, Density).

Port figures
------------

The uplink window read +0.061 ns (setup) in the flow and +0.142 ns in sign-off on release 3.0's frozen die. Timing
the same layout with each input changed alone showed the cause: the flow's extraction loads the 40 nets between the
ports and their pads with the bond pads' metal, and the sign-off leaves them out.

.. list-table:: Uplink window and laser output of release 3.0's frozen die, slow corner, one input changed at a time
   :header-rows: 1
   :widths: 52 16 16 16

   * - Timer and parasitics
     - Setup (ns)
     - Hold (ns)
     - ``laser_en`` (ns)
   * - The flow's timer and extraction (the flow's figure)
     - +0.061
     - +0.043
     - +2.404
   * - The same without the 40 port nets
     - +0.156
     - +0.102
     - +2.989
   * - The same without ``dl_clk``'s port net alone
     - +0.144
     - +0.091
     - +2.404
   * - The flow's timer on the sign-off's extraction
     - +0.151
     - +0.099
     - +2.960
   * - The sign-off's timer and extraction (the sign-off's figure)
     - +0.142
     - +0.091
     - +2.946
   * - The sign-off's timer and extraction with the flow's 40 port nets
     - +0.047
     - +0.031
     - +2.360

The port nets are worth 95 ps of setup, 83 ps of it on ``dl_clk``, whose extra load lengthens the input segment
that data and ``ul_clk`` share and on which the 5% derate gets no common-path credit. Without derates they are worth
13 ps. The laser outputs lose 0.51 ns to ``core_clk``'s port net, since they are timed against an ideal clock
edge. Register paths are not affected and differ by the two extractions alone (+0.369 against +0.389 ns). The
targets now give the flow's figures, the stricter, and run 29's statement that the flow's figures sit above the
sign-off's is corrected there.

Worst path of each group
------------------------

At 7.5 ns, slow corner, by ``flow/timing_groups.tcl`` on each final database with the flow's extraction and the 5%
derate:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - Frozen die
     - Compact die
   * - Register to register
     - +0.283, ``u_registers.state[0]`` to ``u_link_tx.crc[10]``
     - +0.062, ``u_link_rx.u_overflow_sync.q[3]`` to ``u_link_rx.packet_overflow_count[1]``
   * - SRAM read data
     - +0.515, bank 1 ``A_DOUT[13]`` to ``read_data[13]``
     - +0.247, bank 0 ``A_DOUT[0]`` to ``read_data[0]``
   * - SRAM address and write ports
     - +0.594, ``channel[1].u_bank.older_match`` to bank 1 ``B_DIN[6]``
     - +0.541, ``channel[7].u_bank.newer_match`` to bank 7 ``B_DIN[13]``
   * - Reset recovery
     - +4.950, ``u_core_reset.second_stage`` to ``channel[6].u_bank.modify_address[2]``
     - +4.919, ``u_core_reset.second_stage`` to ``channel[3].u_bank.read_data[4]``
   * - Clock gate enables
     - +1.446, ``u_registers.bin_shift[1]`` to ``u_correction.range_counter[3]`` gate
     - +1.449, ``u_registers.bin_shift[0]`` to ``u_correction.range_counter[3]`` gate
   * - Uplink window
     - +0.086, ``dl_clk`` to ``ul_data[1]``
     - +0.079, ``dl_clk`` to ``ul_data[1]``
   * - laser_fire, laser_en, frame_done
     - +2.310, ``u_registers.laser_enable`` to ``laser_en``
     - +2.313, ``u_registers.laser_enable`` to ``laser_en``

Not run here: the bench's other checks, coverage, mutants, gate-level runs, equivalence, DRC, LVS, IR and the
faults group, which the release run applies to this layout; and the compact die's outlines other than 70%.
