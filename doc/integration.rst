=================================
Wisenta-TDC integration notes
=================================

``tdc_chip`` is a flat IHP SG13G2 die in a ring of 64 pads for a wire-bonded QFN-64 package. It times the returns
of eight comparator channels against a core clock of up to 133.33 MHz, counts them into per-channel histograms and
sends the histograms to the host FPGA over a 50 MHz DDR link that the host clocks. Every signal pad runs at 3.3 V
CMOS levels and every output is specified into a board load of up to 10 pF. These notes tell you how to bond, power,
clock, reset and test the chip. The behaviour behind the ports is given in the Wisenta-TDC interface and the
Wisenta-TDC specification.

From release 3.0 the chip comes on two dies with the same function, pads, pin numbers, package and targets: the
frozen die, 2,262 um square, and the compact die, for a lower-cost part. The compact die is 2,144 um square from
release 3.1 (2,171 um in release 3.0). Only the outline, the
places of the SRAMs and the bond pads differ. Each die is signed off at both speed grades, and a part of the
117.5 MHz grade is the same die signed off at 8.51 ns. Figures from a run name it; those of release 3.1 come from
runs 33 and 34 and name the die where the two differ, those of release 3.0 from run 29, and those of run 21
describe the layout of releases 2.0 to 2.1.

Pads
====

The table lists the pads in bond order, counter-clockwise from the north end of the west side. The pad wrapper of
pin NN is ``pad_NN_<name>`` in the RTL, and its pad cell is the instance ``u_pad`` inside it. Every signal pad
takes both IOVDD and the core VDD. The budget column gives the limit that each signal is timed to, in the
functional mode (func) unless the scan shift mode (shift) is named.

.. csv-table:: Pads in bond order
   :file: pin_list.csv
   :header-rows: 1
   :widths: 5 7 11 18 8 7 11 33

The bond pads stand outside the pad cells, so their centres move with the die. Use these centres for the bond
diagram of each die.

.. include:: bond_pads.rst

``make check-pins`` holds this list to the final layout. It reads the placed components of the final DEF and checks
each pad's instance name, cell, side and orientation, the bond order around the ring, that each bond pad sits
beside its own pad, and that each signal port lies on its own bond pad. ``make check-pins-fault`` runs the same
check on a copy of the DEF with ``hit[0]`` and ``hit[1]`` swapped and passes only if the check refuses it.

Power
=====

The chip has two supplies: the core at 1.2 V on VDD and VSS, and the pad ring at 3.3 V on IOVDD and IOVSS. There are
six pads of each, with at least one of each on every side.

.. list-table:: Supply pads by side
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - West
     - 4
     - 10
     - 1, 13
     - 7, 16
   * - South
     - 24, 32
     - 22, 30
     - 19
     - 27
   * - East
     - 48
     - 47
     - 36, 46
     - 33, 42
   * - North
     - 50, 52
     - 49, 59
     - 62
     - 51

The core supply pads feed a ring on TopMetal1 and TopMetal2 around the core. A mesh of 2.2 um straps at a 75.6 um
pitch on both layers feeds the Metal1 cell rails, and Metal5 straps across each SRAM's Metal4 supply pins. The
static IR drop limit is 2% per rail (24 mV), and the design is flat, so the whole limit belongs to this die. If you
place the die in a package or module that adds its own drop, that drop must fit inside the same 2%.

.. list-table:: Static IR drop, bench workload, typical corner, run 34
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Rail
     - Frozen die, 133.33 MHz
     - Frozen die, 117.5 MHz
     - Compact die, 133.33 MHz
     - Compact die, 117.5 MHz
   * - VDD
     - 0.55% (6.59 mV)
     - 0.49% (5.85 mV)
     - 0.44% (5.29 mV)
     - 0.39% (4.69 mV)
   * - VSS
     - 0.35% (4.21 mV)
     - 0.31% (3.74 mV)
     - 0.35% (4.19 mV)
     - 0.31% (3.73 mV)
   * - IOVDD, IOVSS
     - not analysed
     - not analysed
     - not analysed
     - not analysed

The figures are the sign-off's IR check. The total power on the bench workload in run 34 was 83.3 mW at
133.33 MHz and 78.3 mW at 117.5 MHz on the frozen die, and 81.9 mW and 77.1 mW on the compact die, of which about
38.5 mW in the pads. Only static drop of the core rails was analysed.
Dynamic drop, electromigration and crosstalk were not analysed, and neither were the pad ring supplies.

Clocks
======

.. list-table:: Clocks at the pads
   :header-rows: 1
   :widths: 14 10 30 46

   * - Clock
     - Pin
     - Frequency
     - Notes
   * - ``core_clk``
     - 23
     - 133.33 MHz (7.5 ns), or 117.5 MHz (8.51 ns) on a part of that grade, in func; 25 MHz (40 ns) in shift
     - Supplied by the board. It also clocks the link domain while ``test_mode`` is high.
   * - ``dl_clk``
     - 55
     - 50 MHz (20 ns)
     - Forwarded by the host with the downlink, asynchronous to ``core_clk``
   * - ``ul_clk``
     - 39
     - 50 MHz (20 ns)
     - ``dl_clk`` forwarded back by the chip with the uplink

The host launches each downlink nibble with an edge of ``dl_clk``, the high nibble with the rising edge and the low
nibble with the next falling edge, and ``dl_frame`` with each nibble. At the chip's pins a nibble may change no
earlier than 1.0 ns and must be stable no later than 4.5 ns after the edge that launches it. It is then stable from
4.5 ns after its own edge until 1.0 ns after the next edge, on which the chip captures it.

The chip launches the uplink on ``link_clk``, which is ``dl_clk`` in the functional mode, through identical DDR cells
for the data and for ``ul_clk``. ``ul_clk`` is high while bits 15:8 of a word are on ``ul_data`` and low while bits
7:0 are. At the pads every data and ``ul_frame`` change lies within 1.0 ns of the ``ul_clk`` edge that goes with it,
before or after. The data is therefore stable at the pads from 1.0 ns after one ``ul_clk`` edge to 1.0 ns before
the next, a window of 8 ns whose middle lies 5 ns after each edge. You should sample each half-word in the middle of
that window, for example with ``ul_clk`` delayed by a quarter period inside the FPGA, and take the board's skew
between ``ul_clk`` and the data out of the same window. The chip's testbench samples each half-word 1.05 ns after
its ``ul_clk`` edge, in the middle and 1.05 ns before the next edge, and fails any change inside the half-period.

The measured figures of every port budget, per mode and corner, stand in the Wisenta-TDC budget sheet, which is
generated from the sign-off run. In run 34 the worst uplink slack at the slow corner is +0.165 ns after an edge and
+0.093 ns before it on the frozen die, and +0.160 ns and +0.084 ns on the compact die, in sign-off. The flow's own
timing of the same layouts, which also loads the nets between the ports and their pads with the bond pads' metal,
gives +0.086 ns and +0.043 ns on the frozen die and +0.079 ns and +0.042 ns on the compact die (run 33); plan your
board's skew against these smaller figures.

Reset and start-up
==================

``rst_n`` (pin 25) is asynchronous and active low. It resets both clock domains at once, and each domain leaves
reset through its own reset synchronizer on the second edge of its own clock after ``rst_n`` rises. To reset the chip
you must:

#. Apply VDD and IOVDD, and start ``core_clk`` and ``dl_clk``.
#. Hold ``rst_n`` low for at least 100 ns with both clocks running. That gives at least eleven ``core_clk`` edges and
   five ``dl_clk`` edges inside the reset, which clears every synchronizer stage of both crossing FIFOs.
#. Release ``rst_n``. The core domain leaves reset within 2 core cycles (15 ns at 133.33 MHz, 17 ns at 117.5 MHz) and the link domain within 2 link
   cycles (40 ns), so the core normally leaves first. The link domain sees the core out of reset 2 link cycles
   after it leaves reset itself.

Keep ``test_mode`` and ``scan_en`` low throughout. A domain whose clock is stopped or starts late stays in reset on its
own until its clock gives the two edges that release it, and no port accepts a transfer while the logic behind it
is in reset.

Every downlink packet that starts 100 ns or more after ``rst_n`` rises is received. A packet that starts earlier is
either executed whole or dropped whole without being counted. After reset the core writes zero to every bin of
the eight histogram banks. The chip is idle 517 core cycles after the first ``core_clk`` rising edge that samples
``rst_n`` high (about 3.9 us at 133.33 MHz and 4.4 us at 117.5 MHz). During the sweep STATUS reads 0x00000010,
register and table writes and reads are accepted, and frame and calibration starts are refused. Once STATUS reads 0x00000001
the chip is idle and accepts a frame start or a calibration start. A practical sequence is to write the registers
and preload the tables first, then read STATUS before the first frame start.

Laser fire
==========

``laser_fire`` (pin 14, 30 mA pad) rises on an accepted rising edge of ``shot_sync`` and stays high for
LASER.fire_cycles core cycles. Its delay from the ``core_clk`` pad to the ``laser_fire`` pad is at most 12 ns into
10 pF in every corner, and its spread is calibrated out by a reference return. ``shot_sync`` passes a two-flop
synchronizer, so you must hold it high and low for at least 2 core cycles each. ``laser_en`` (pin 15)
follows LASER.laser_en and has the same 12 ns budget. Both outputs are low in reset and while ``test_mode`` is high.

.. list-table:: laser_fire delay from the core_clk pad
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Limit
     - Measured
     - Worst slack
   * - slow
     - 12 ns
     - 8.491 ns
     - 3.509 ns
   * - typ
     - 12 ns
     - 5.334 ns
     - 6.666 ns
   * - fast
     - 12 ns
     - 3.724 ns
     - 8.276 ns

The figures are from run 34 on the frozen die at 7.5 ns (the budget sheet), and hold at both grades, since the
budget is 12 ns in each. ``laser_en`` is the latest of the three core outputs, with +2.837 ns in sign-off and
+2.310 ns in the flow's own timing, which loads ``core_clk``'s port net with its bond pad (run 33). The measured figure is the limit less the worst slack,
and it carries the 250 ps setup uncertainty of ``core_clk`` as margin. Between the slow and the fast corner the
delay spreads by 4.77 ns, which the
reference return calibrates out, since it is common to every channel.

Test
====

Every flop is a scan flop on one of four chains, stitched by location after placement, and every clock gate is
open while ``scan_en`` is high. The link-domain and negative-edge flops sit at the head of a chain behind a lockup
latch.

.. list-table:: Test modes
   :header-rows: 1
   :widths: 22 13 13 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - Functional
     - 0
     - 0
     - Normal operation, calibration included
   * - Scan shift
     - 1
     - 1
     - Every chain shifts on ``core_clk`` at up to 25 MHz
   * - Scan capture
     - 1
     - 0
     - Every flop captures on ``core_clk``

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 21 21 42

   * - Chain
     - ``scan_in`` pin
     - ``scan_out`` pin
     - Length (flops)
   * - 0
     - 17
     - 64
     - 1,812 (runs 21 and 29, both dies)
   * - 1
     - 18
     - 63
     - 1,813
   * - 2
     - 20
     - 61
     - 1,813
   * - 3
     - 21
     - 60
     - 1,813, with two lockup latches

While ``test_mode`` is high, the reset synchronizers are bypassed, so ``rst_n`` resets every flop directly, the
link domain runs on ``core_clk``, and both laser outputs are low. In shift the scan ports are system-synchronous to
the ``core_clk`` pad. ``scan_in`` must be valid at most 12 ns after the rising edge of ``core_clk`` at the pad and
held at least 2 ns after it. ``scan_out`` changes from 2 ns to 12 ns after that edge. Only the ``scan_*`` ports carry
data in shift, and the other outputs are not timed there. ``test_mode`` and ``scan_en`` are held constant in the
constraints of each mode and are not timed, so you should change them only with ``core_clk`` stopped.

The project's shift simulation runs the final netlist in shift mode through every chain and checks that a
pattern shifted in at each ``scan_in`` comes out at its ``scan_out`` after the chain's length. It shows that every
chain is whole and has its stated length. It runs without cell delays, so shift timing rests on the shift
constraints and the sign-off's timing of them. The chip has no capture-mode timing, no ATPG
patterns and no fault coverage figure. Capture at speed or at 25 MHz has not been timed, and patterns for a tester
must be generated and timed before the chip is tested with them.

Spare cells
===========

Each die of releases 3.0 and 3.1 holds 504 spare cells for metal-only fixes, each named ``spare_<unit>_<group>_<kind>``,
with every input tied low by 252 ``sg13g2_tielo`` cells of their groups and every output open. The gates are
dont_touch. The flops (``sg13g2_sdfrbpq_1``) are clocked by ``core_clk`` as sinks of its tree, with their reset tied
low, and are on no scan chain. The Wisenta-TDC specification (Floorplan, Spare cells, and Release 3.0, Spares) says
how a fix uses them. The table gives them by region and kind as ``make check-spares`` counts them on the final
layout of both dies (runs 29 and 33, which count the same spares in every region); every region holds at least one
spare for every 100 of its cells.

.. list-table:: Free spare cells by region and kind, releases 3.0 and 3.1, each die
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 8 8 8

   * - Region (instances)
     - inv
     - buf
     - nand2
     - nor2
     - xor2
     - a21oi
     - mux2
     - flop
     - Total
   * - Lead line, each channel (x8)
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 64
   * - Trail line, each channel (x8)
     - 1
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
     - 1
     - 32
   * - Front end, each channel (x8)
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 64
   * - Event FIFO, each channel (x8)
     - 0
     - 1
     - 0
     - 0
     - 1
     - 1
     - 1
     - 0
     - 32
   * - Histogram bank, each channel (x8)
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 64
   * - Arbiter
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 8
   * - Correction pipeline
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 64
   * - Calibration engine
     - 3
     - 2
     - 3
     - 3
     - 2
     - 2
     - 2
     - 3
     - 20
   * - Acquisition control
     - 6
     - 7
     - 6
     - 6
     - 7
     - 7
     - 7
     - 6
     - 52
   * - Register file
     - 3
     - 3
     - 3
     - 3
     - 3
     - 3
     - 3
     - 3
     - 24
   * - Downlink (``link_rx``)
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 56
   * - Uplink (``link_tx``)
     - 3
     - 3
     - 3
     - 3
     - 3
     - 3
     - 3
     - 3
     - 24
   * - All
     - 63
     - 63
     - 63
     - 63
     - 63
     - 63
     - 63
     - 63
     - 504

The lines' spares stand beside their rows, never in them. A unit's groups take drive 1 in pairs, then drive 2, so
the larger units hold spares of both drives. The spares of releases 2.0 to 2.1, and the five that release 2.1's ECO
used, are those of the 2.0 layout, listed at commit 25c798b.

Revision bits
=============

The low byte of ID, 0x03 on release 3.2, comes from eight tie cells of the register file,
``u_core.u_registers.u_revision_tie_<bit>``, each with a free tie cell of the other polarity,
``u_core.u_registers.u_revision_spare_<bit>``. The tie cell of each bit sits in the row above the gate that it
drives, with its output pin over the gate's input pin, and the spare in the row above that, over the same pin. The
tie cell's net runs on Metal1 and Metal2 alone. To step a bit in a metal-only fix, disconnect the gate's pin from the
tie cell's net, connect it to the spare's, and route the two nets again on Metal1 and Metal2. Wires of other nets
that pass over the spare's pin on Metal2 may have to move aside on the same two layers. Each tie cell, spare and
gate lies under a Metal3 blockage that reaches 2 um past them during routing. ``make DIE=compact revision-trial``
does this for bit 2, moving two other nets' wires, and gives ID 0x54444307 with Metal1, Via1 and Metal2 changed
alone (run 38). A fix that also needs spare gates should
step the revision in the same change.

Process monitor keep-out
========================

A 300 x 300 um square at the north-east corner of the core is left for the process monitor that test engineering
adds at assembly. In each die's frame, with the origin at the die's south-west corner, it spans x from 1,610.88 to
1,910.88 um and y from 1,608.90 to 1,908.90 um on the frozen die, and x from 1,493.76 to 1,793.76 um and y from
1,491.72 to 1,791.72 um on the compact die of release 3.1.

Below TopMetal1 the square is empty: it holds no cells, no fill on the active, poly or Metal1 to Metal5 layers, and
no routing, because placement is blocked there and Metal1 to Metal5 carry routing blockages. The final GDS is
checked to hold no shape below TopMetal1 inside it. Above it, the TopMetal1 and TopMetal2 straps of the core grid,
the vias between them and the TopMetal1 and TopMetal2 fill cross the square. A monitor added there can use every
layer below TopMetal1, and must keep clear of those shapes on TopMetal1 and TopMetal2.

Corners
=======

Timing is signed off in both modes at three corners, with parasitics extracted from the routed layout and 5%
on-chip variation. The kit's extraction rules hold one model, so the slow and fast corners take its capacitance
scaled by 1.12 and 0.88, which is the spread of the kit's corners.

.. list-table:: Corners and their libraries
   :header-rows: 1
   :widths: 10 30 30 30

   * - Corner
     - Standard cells
     - Pads
     - SRAMs
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``sg13g2_io_slow_1p08V_3p0V_125C``
     - ``*_slow_1p08V_125C``
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``sg13g2_io_typ_1p2V_3p3V_25C``
     - ``*_typ_1p20V_25C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``sg13g2_io_fast_1p32V_3p6V_m40C``
     - ``*_fast_1p32V_m55C``

Note that the kit gives the SRAMs' fast corner at 1.32 V and -55 C, while the cells and pads are at 1.32 V and
-40 C, so the fast corner mixes two temperatures. The Wisenta-TDC specification (Corners) says what this means for hold into and out of
the SRAMs. In run 34 the worst hold slack at the SRAM input pins at the fast corner is +0.090 ns on the frozen die
and +0.117 ns on the compact die, and read data reaches its registers with 1.49 and 1.48 ns of hold slack there.

Hand-off views
==============

``make handoff`` writes the views below for each die, to ``build/flow/handoff`` from the frozen die and to
``build/compact/handoff`` from the compact die, each with a manifest that gives each file's SHA-256, the die, the
layout and the commit that built them, with a note when the working tree was not clean.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``tdc_chip.gds``
     - The layout with pad ring, seal ring and fill, once the keep-out and density checks have passed
   * - ``tdc_chip.lef``
     - Abstract of the die with its pins and obstructions
   * - ``tdc_chip.v``
     - Final netlist without physical cells (fill, pad fillers, corners, supply pads and bond pads)
   * - ``tdc_chip_physical.v``
     - Final netlist with every instance and its supply pins
   * - ``tdc_chip_slow.spef``, ``tdc_chip_typ.spef``, ``tdc_chip_fast.spef``
     - Parasitics of each corner
   * - ``func.sdc``, ``func_117.sdc``, ``shift.sdc``
     - The constraints of each mode, as sign-off reads them: the functional mode at 7.5 ns and at 8.51 ns, and
       shift
   * - ``tdc_chip_slow.lib``, ``tdc_chip_typ.lib``, ``tdc_chip_fast.lib``
     - Timing model of the functional mode at each corner, each built with only that corner's libraries loaded,
       with the core and I/O supply voltages of that corner (1.08 and 3.0 V, 1.2 and 3.3 V, 1.32 and 3.6 V)
   * - ``manifest.txt``
     - Checksums of the set and its commit

The timing models are built from the 7.5 ns functional constraints without the board's driving cell. They leave out path
exceptions given with ``-through`` or ``-to``, so a model can be tighter than sign-off on those paths (the uplink's
false paths from its DDR hold flops). Use the sign-off's flat timing, not the models, to judge the port budgets.
