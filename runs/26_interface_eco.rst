Run 26: the interface ECO of release 2.1
========================================

Run 26 built the ECO of release 2.1 on the routed layout of release 2.0 and signed it off at both grades with
``--record``, ``tdc_chip_133_eco2`` and ``tdc_chip_eco2`` side by side on 7 threads each, on commit d1c24e1::

    SIGNOFF PASS tdc_chip_133_eco2: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS tdc_chip_eco2: 31 passed; not applicable: rebuilt, levels, record

The 2.0 layout that the ECO starts from was rebuilt equal to its sums (``LAYOUT SUMS PASS: 6 views equal to
flow/layout_2_0.sha256``), and ``make eco-target-checks`` passed on the ECO's layout: line delays (shortest
10.026 ns at the fast corner), sample, core and link clocks at both corners, the pin list and its swapped pads, the
scan shift through all four chains, the four-state reset check and its fault, the uplink budget, the spares and the
GDS layers.

Bench checks on the 2.0 RTL
---------------------------

The patch's bench and model were run first with the RTL of release 2.0 (``make eco-bench-only``, which is also the
sign-off fault ``new_checks_on_release_2_0``). Each new check of a fault failed at both periods, and the two
settled cases passed::

    FLAGS after a table read in the shots phase: expected 0x4 (4), chip gave 0x0 (0)
    FLAGS after a table read during a calibration: expected 0x4 (4), chip gave 0x0 (0)
    STATUS during the readout after a frame start refused behind an accepted one: expected 0xa (10), chip gave 0x8 (8)
    FLAGS after a frame start refused behind an accepted one: expected 0x1 (1), chip gave 0x0 (0)
    FLAGS after a calibration start refused behind an accepted one: expected 0x1 (1), chip gave 0x0 (0)
    FLAGS after a calibration abort queued behind the calibration start: expected 0x10 (16), chip gave 0x0 (0)
    ID: expected 0x54444302 (1413759746), chip gave 0x54444301 (1413759745)

The sweep after a calibration read ``04 04 04 04 04 10 10 10 10 10 10 10 01`` on STATUS bits 4:0 at 8.51 ns, and
an acquisition write, a table read and both starts placed inside it behaved as the specification gives. Aborts one
cycle before and in the last open cycle of the last shot window ended the frame as aborted (``frame_done`` 96 cycles
after the abort), and one in the next cycle was ignored, at both periods. With the expected status bits of the two
last-window cases swapped, the control run failed on ``status bit 0: expected 0x0 (0), chip gave 0x1 (1)``. The
control run grew from 333 to 413 checks and from 1478 to 2013 us of simulated time at 8.51 ns, most of it in the
five extra histogram readouts.

Netlist difference
------------------

``flow/eco_diff.py`` simulated the synthesis of release 2.0 and that of the patched copy on 32,768 states, half of
them random and half, in the two cases with settings, walking the register address through all 256 values with a
register read or a table read held::

    Netlist difference: 22191 endpoints compared on 32768 random states, 3 differ
      differs u_core.u_registers.flags[2]$_DFF_PN0_/D in 93 of 32768 states
      differs u_core.u_registers.readback_data[0]$_DFF_PN0_/D in 1 of 32768 states
      differs u_core.u_registers.readback_data[1]$_DFF_PN0_/D in 1 of 32768 states
    (register reads)
      differs u_core.u_registers.flags[2]$_DFF_PN0_/D in 46 of 32768 states
      differs u_core.u_registers.readback_data[0]$_DFF_PN0_/D in 76 of 32768 states
      differs u_core.u_registers.readback_data[1]$_DFF_PN0_/D in 71 of 32768 states
      differs u_core.u_registers.readback_data[3]$_DFF_PN0_/D in 23 of 32768 states
      differs u_core.u_registers.readback_data[4]$_DFF_PN0_/D in 21 of 32768 states
    (table reads)
      differs u_core.u_registers.flags[2]$_DFF_PN0_/D in 3091 of 32768 states

Random states alone reach the ID and FLAGS selects too rarely, which is why the address is walked. The same
simulation of the ECO's netlist against the patched synthesis found no difference but the scan outputs, and the
sign-off's equivalence check proved it (equiv 6 of 6, rtl 7 of 7 at both grades).

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Spare
     - Kind
     - Region
     - Now drives
   * - ``spare_acquisition_11_mux2``
     - ``sg13g2_mux2_2``
     - acquisition
     - ``eco_flags_read_0``, flags[0] | start_refused, into the FLAGS term of read bit 0 (``_0711_/A2``)
   * - ``spare_registers_0_mux2``
     - ``sg13g2_mux2_1``
     - registers
     - ``eco_flags_read_3``, flags[3] | calibration_timed_out, into ``_0764_/A2``
   * - ``spare_registers_2_mux2``
     - ``sg13g2_mux2_2``
     - registers
     - ``eco_flags_read_4``, flags[4] | calibration_aborted, into ``_0781_/B``
   * - ``spare_registers_5_nand2``
     - ``sg13g2_nand2_1``
     - registers
     - ``eco_table_access``, table write | table read, into the table_refused term (``_1019_/A``)
   * - ``spare_registers_0_a21oi``
     - ``sg13g2_a21oi_1``
     - registers
     - ``_0212_``, the LINK_ERRORS term of read bit 1 with the ID select added, in place of ``_0728_``

Without a spare, ``_0727_/A2`` (STATUS term of read bit 1) moved from ``u_core._2952_`` (running) to
``u_core._2953_`` (running | readout), and ``_0706_/B1`` (ID term of read bit 0) moved to the tie net
``spare_registers_0_low0``. ``_0728_`` keeps its inputs and drives nothing.

Nets routed again
-----------------

The 26 nets of the derivation in the specification (Release 2.1), and no other::

    eco_flags_read_0 eco_flags_read_3 eco_flags_read_4 eco_table_access
    spare_acquisition_11_low0 spare_acquisition_11_low1 spare_registers_0_low0 spare_registers_0_low1
    spare_registers_2_low0 spare_registers_2_low1 spare_registers_5_low0
    u_core._2579_ u_core._2940_ u_core._2941_ u_core._2942_ u_core._2952_ u_core._2953_
    u_core.u_registers._0066_ u_core.u_registers._0087_ u_core.u_registers._0191_ u_core.u_registers._0212_
    u_core.u_registers._0500_ u_core.u_registers._0502_ u_core.u_registers.flags[0] u_core.u_registers.flags[3]
    u_core.u_registers.flags[4]

Three attempts set this figure. The first routed the changed nets with every other net free to move, and the router
moved three neighbours to clear spacing where the new wires met existing ones (``nets_rerouted`` 30, against the 27
that that version of the fix derived). Leaving the wires of nets that only gain a load in place was worse: 79 nets
moved and 3 violations stayed. Holding every other net's wires as FIXED while the router works left one Metal1
spacing violation at the flag pin of ``_0781_``, until the MUX2s took the event as their selected input in place of
the FLAGS select. That dropped the FLAGS select from the changed nets, took the nine-load fanout off its NAND2 that
the sign-off's electrical check had found, and gave 26 nets with no violation.

Masks
-----

``make check-eco-layers`` compares the GDS of release 2.0 and the ECO's layer by layer::

    GDS layers: 13 layers changed, on the masks Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    GDS LAYERS PASS

The changed layers are the drawing layers of Metal1 to Metal5 and Via1 to Via4, and the fill datatype of Metal2 to
Metal5, whose tiles are drawn again around the new wires. Activ, GatPoly and Cont with their fill, the Metal1 fill,
and TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. Six of the 26 nets ran on Metal4 or Metal5 in 2.0
(``_2579_``, ``_2940_``, ``_2952_``, ``_2953_``, ``_0500_``, ``_0502_``), so the router, which replaces a net's wire
whole, changes those masks even before it draws a new wire. The same check fails when Metal5 is not allowed to
change.

.. image:: eco2_area.png
   :width: 640
   :alt: Cells of the nets that the ECO routes again, with the spares highlighted

``eco2_area.png`` shows the box around every cell on a routed net, with the nets highlighted, and
``eco2_<spare>.png`` shows 60 um around each spare (run 26, commit d1c24e1).

Before and after
----------------

Release 2.0.1 is run 25 (its release run) and the flow's reports of the 2.0 layout; release 2.1 is run 26 and the
ECO's reports. Group slacks come from ``flow/timing_groups.tcl`` on each final database at the slow corner with its
extracted parasitics, the same script for both.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 2.0.1, 7.5 ns
     - 2.1, 7.5 ns
     - 2.0.1, 8.51 ns
     - 2.1, 8.51 ns
   * - Setup, worst of the sign-off
     - met
     - met
     - met
     - met
   * - core_clk register to register
     - +0.384 ns
     - +0.384 ns
     - +1.394 ns
     - +1.394 ns
   * - Clock gate enables
     - +1.113 ns
     - +1.103 ns
     - +2.123 ns
     - +2.113 ns
   * - Crossing core_clk to link_clk
     - +2.591 ns
     - +2.581 ns
     - +3.601 ns
     - +3.591 ns
   * - Other groups (SRAM, resets, ports, scan, link)
     - as 2.1
     - within 0.001 ns
     - as 2.1
     - within 0.001 ns
   * - Paths through the changed pins, worst
     - +1.980 ns
     - +2.106 ns
     -
     -
   * - Hold, sign-off
     - +0.087 ns
     - +0.087 ns
     - +0.087 ns
     - +0.087 ns
   * - Uplink window, slow setup and hold
     - +0.089, +0.040 ns
     - +0.089, +0.040 ns
     - the same
     - the same
   * - laser_fire group slack
     - +2.719 ns
     - +2.718 ns
     - +2.719 ns
     - +2.718 ns
   * - Shortest line delay, fast corner
     - 10.026 ns
     - 10.026 ns
     - the same
     - the same
   * - Sample skew, slow and fast
     - 9.9, 4.6 ps
     - 9.9, 4.6 ps
     - the same
     - the same
   * - Core skew and insertion, slow
     - 0.223, 2.500 ns
     - 0.223, 2.500 ns
     - the same
     - the same
   * - Power on the workload
     - 82.630 mW
     - 82.633 mW
     - 77.717 mW
     - 77.719 mW
   * - Static IR drop, VDD
     - 0.5214%
     - 0.5215%
     - 0.4627%
     - 0.4627%
   * - DRC markers
     - 0
     - 0
     - 0
     - 0
   * - Density, Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2
     - 38.11, 15.63, 36.54, 37.16, 55.11, 50.41, 50.47, 42.72, 35.18%
     - the same to 0.01 point
     - the same
     - the same
   * - Spares free
     - 384
     - 379
     - 384
     - 379

Coverage (99.37% of lines, 97.81% of branches) and mutants (86.7% and 95% at 7.5 ns, 93.3% and 95% at 8.51 ns) are
those of 2.0.1, and every gate-level run passed (24 of 24 at each grade). Nothing failed or went unchecked in this
run.
