Run 28: compact die outline trials
==================================

Run 28 took the compact die through global route at 60%, 65% and 70% utilization of the core left after the
SRAMs, their halos and the keep-out, each with the macro plan that ``flow/macros.tcl`` derives for its core, and
took 65% and 70% on through detailed routing, on the sources of commit d868d60 (``make DIE=compact
COMPACT_UTILIZATION=0.60 grt``, and likewise for the others, 3 threads each). Worst paths come from
``flow/timing_groups.tcl`` on the global-route database at the slow corner at 7.5 ns; overflow is counted against
the router's adjusted capacity, which keeps 40% of Metal1, 35% of Metal2 and 10 to 15% of the upper layers free.

.. list-table:: Trials at global route
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Outline
     - Die (um)
     - Core rows
     - Channels (um)
     - Edges over capacity
     - Tightest area
     - Wire (mm)
   * - 60%
     - 2,201
     - 397
     - 75.60
     - 3, none short of tracks
     - 96%
     - 2,887
   * - 65%
     - 2,171
     - 389
     - 68.04
     - 2, none short of tracks
     - 112%
     - 2,940
   * - 70%
     - 2,144
     - 382
     - 56.70
     - 6, none short of tracks
     - 107%
     - 3,016

.. list-table:: Worst slack by group at global route, 7.5 ns, slow corner (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 60%
     - 65%
     - 70%
   * - Uplink window
     - +0.196
     - +0.190
     - +0.209
   * - SRAM read data
     - +0.452
     - +0.418
     - +0.409
   * - Register to register
     - +0.511
     - +0.578
     - +0.482
   * - SRAM address and write ports
     - +1.408
     - +1.130
     - +1.238
   * - Reset recovery
     - +1.532
     - +1.779
     - +1.477

.. image:: compact_60_congestion.png
   :width: 240
   :alt: Global-route congestion of the compact die at 60%

.. image:: compact_65_congestion.png
   :width: 240
   :alt: Global-route congestion of the compact die at 65%

.. image:: compact_70_congestion.png
   :width: 240
   :alt: Global-route congestion of the compact die at 70%

The pictures show the congestion of each trial over its placed clock tree, 60%, 65% and 70% from the left. The bank
channels and the read channel carry the most wires at every outline. At 70% the tightest area lies at the walk
table's west end, where the lead table's wires pass, and 0.1% of the die is above what detailed routing can fill.

Earlier plans
-------------

The first plan kept 30 um between the SRAMs' backs and 21 um between the bank columns. At 70% it left a 53 um read
channel, and global routing went over capacity on 13 edges at the walk table's west end. With 20 um between backs
the channels grew to 57 um at 70%, and the overflow moved into the gap between the bank columns, on Metal2, where
the bank channels' wires cross it (2 to 3 edges at 65% and 70%). A partial placement blockage of 50% at the west
mouth of each bank channel cut that to 1 edge at 65% but raised it to 48 at 70%, so it was dropped. The kept plan
has 20 um between backs and 40 um between the columns.

Detailed routing
----------------

Both outlines routed with no violation in the router's report. At 65% every group met at 7.5 ns at both corners
after routing. At 70% the recovery check of the core reset missed in every run: by 0.039 ns with the flow before the
clock adjustments of release 3.0, by 0.521 ns with them and the revision cells beside their gates, by 0.477 ns with
the flow of d868d60, by 0.431 ns with the reset synchronizer moved to the centre of its registers, which closed the
frozen die with 1.2 ns to spare, and by 0.624 ns with a buffer tree of fanout 8 built by location in place of the
reset's repair chains, on whose branches repair then strung buffers again::

    Startpoint: u_core.u_core_reset.second_stage$_DFF_PN0_
    Endpoint: u_core.channel[2].u_trail_line.sample[47]$_DFF_PN0_
                                        -0.477   slack (VIOLATED)

The reset reaches 6,872 pins through chains of up to 30 buffers that design repair builds for the fanout; at 70% the space west of the bank columns is 27 um narrower, and
the paths to channel 2's lines, the farthest, come out longest. 65% is kept, a die of 2,171 um, 4,713,241 um2, which the compact configurations hold as
their ``die_area_um2`` goal.

Not run: detailed routing at 60%, whose outline is larger than the kept one.
