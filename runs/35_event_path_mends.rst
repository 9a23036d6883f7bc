Run 35: three event-path and FLAGS faults mended, and the layout of both dies rebuilt
===================================================================================

Three faults were driven at the pins on the RTL of release 3.1 (commit 86cf65c), at both grades and at the fast
and slow taps of the bench's line model:

* Two pulses 8 cycles apart, the first about 65 ns long, the second 2 ns long after a 3 ns low time. The two trails
  come 5 ns apart, and one of the two returns was lost on every channel: counted as a lead drop when the first
  trail was missed, and not at all when the second was. The decoder reported a front only when it lay nearer the
  input than the previous sample's nearest front, so a second trail that followed the first by less than one
  period, and so lay deeper than the first had a sample earlier or was first seen by the same sample, was never
  reported.
* A return whose lead falls in the last open cycles of a frame's last window and whose trail comes after it was
  counted nowhere. The frame left the shots phase in the cycle after the last open cycle, the channels stopped
  accepting two cycles later, and the open lead was discarded without a count.
* A FLAGS write taken 2 core cycles after a refused frame start, a refused calibration start or a calibration
  abort left the flag set. Those flags are set two cycles after their command, in the cycle in which the next
  queued command is taken, and the flag register let a set win over a clear in the same cycle.

The bench now drives each case in the runs ``line_fast``, ``line_slow``, ``histogram`` and ``control``, and each
check fails on the RTL of 86cf65c and passes on the mended RTL (commit messages of the bench change give the failing
lines).

Mends
-----

* Trail line (``tdc_line`` with ``TRAIL`` = 1): a trail is also reported when node 0 has fallen since the
  previous sample, and, when a sample without trails is followed by one with two, the deeper one is reported as a
  second front whose code is held until the next such sample. ``channel_frontend`` also takes the trail line's
  current front as new when a lead reported in the same cycle lies deeper. Fronts of one cycle are taken oldest
  first. When both trails close events in one cycle the nearer trail's event is pushed first and the older one a
  cycle later from the open registers and the held code.
* ``acquisition_control``: after the last window of a completed frame the drain count starts again in every cycle
  in which a channel still holds an open event, for up to 1024 cycles, which the window counter times; the channels
  take trails but no leads meanwhile. An abort waits for no event.
* ``register_file``: a FLAGS clear wins over the sets of start_refused and calibration_aborted.
* ID steps to 0x54444303 (bit 0 of the revision byte now from its tie-high cell).

Area
----

The outline is frozen, and the floorplan check holds the netlist's starting utilization to 52% (frozen die) and
70% (compact die) within one point. The first form of the mend added 1,258 cells and missed both:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - RTL
     - Cells at synthesis
     - Frozen die
     - Compact die
   * - 86cf65c (release 3.1)
     - 33,437
     - 51.9%
     - 70.0%
   * - First mend: a second binary tree for the deepest trail, an own 11-bit wait counter, a held trail code in
       the front end
     - 34,695
     - 53.4% (fails)
     - 72.0% (fails)
   * - Deepest trail found by groups of eight, the window counter reused for the wait, the older event held in
       the open registers
     - 34,788
     - not run
     - 71.6% (fails)
   * - As above, with the tree, and the decoder's test "nearer than the previous front" made once on the tree's
       result instead of at each of 63 positions
     - 32,579
     - 51.7%
     - 69.7%

The per-position comparison with the previous front (a 6-bit compare at each of 63 positions and a 63-input OR)
is equal to one compare of the nearest position, which the tree already gives, and it was the larger part of every
line's decode. The group search was larger than the tree, because its variable part-select became a shifter.

Layout
------

Both dies were built again from the RTL with the flow of 3.1. Three scripts needed changes on the new netlist:

* ``flow/spares.tcl`` stopped on the compact die: the lead line of channel 5 now has so few decode cells that
  none lies clear of its line band. Points just east of the band left the unit's region without a spare (CI's
  spare check failed on it), so such a unit now takes points at its own cells among the line's rows; its spares
  then stand in its region (1.4 per 100 cells) and in no row of the line.
* ``checks/floorplan.tcl`` traced a scan chain into the ``frame_done`` pad, whose flop also feeds the chain, and
  stopped. The trace now passes by functional output pads.
* The compact die's revision bit 2 net took Metal3 beside the gate's pin, outside the Metal3 blockage, which
  covered only the three cells. The blockages now reach 2 um past them, and every revision net is on Metal1 and
  Metal2 again. The revision trial steps bit 2 (ID 0x54444307), since bit 0 is now high; its route had no marker
  and its netlist was proved equal to the RTL at that revision once the trial's copy of the RTL was made again from
  every RTL file, not from the register file's date alone.

Flow timing of the final layouts at 7.5 ns, slow corner (``flow/timing_groups.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Frozen, 3.1
     - Frozen, now
     - Compact, 3.1
     - Compact, now
   * - Register to register
     - +0.283
     - +0.294
     - +0.062
     - +0.405
   * - Uplink window (setup)
     - +0.086
     - +0.066
     - +0.079
     - +0.084
   * - Core reset recovery
     - +4.896 (sign-off)
     - +4.908
     - +4.834 (sign-off)
     - +4.907

The record was renewed with ``signoff run ... --record --only size,placement,routing,power,slack,constrained,
exceptions`` on all four levels, since the cell count fell by 2.6% and moved the recorded figures. The bench
figures (1000 events per 1000 cycles, an 8-cycle burst) did not change. The whole sign-off of this layout is run 36.
