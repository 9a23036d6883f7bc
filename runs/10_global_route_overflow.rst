Global route overflow
=====================

The first global route of the chip used the cells' own track grid (0.48 um across, 0.42 um
upward on Metal1 to Metal5, ``flow/tracks.tcl``) and kept room on the lower layers for the
detailed router: adjustments of 0.6, 0.5, 0.4, 0.25 and 0.25 on Metal1 to Metal5. It left an
overflow of 50 tracks against the adjusted capacity, all in the 41 um gap between the two columns
of histogram banks. Metal2 used 19.7% of its tracks and carried 30 of the 50, and the tightest
gcell, at (1454, 1037) um, was filled to 97% of what detailed routing can take. The report lines
are kept with the tools' log excerpts (``tools/log_excerpts.rst``).

The detailed router still finished in 34 s with no marker, so the adjustments held back more
than the router needed. Two changes followed. The adjustment on the upright layers was eased to
0.4 (Metal2) and 0.2 (Metal4), which left 9 tracks over, again in the bank gap but on the
horizontal layers. The placer had put cells in that gap, where the banks leave their neighbours
only a few horizontal tracks; ``flow/channels.tcl`` now keeps cells out of the gap between facing
banks. A trial that kept cells out of every gap under 60 um, the one between the lead and trail
tables included, moved the overflow to the read-register channel beside the walk table (45
tracks) and was dropped. Metal3's adjustment then went to 0.3.

Cells kept out of the bank gap left 15 tracks over, beside the walk table; the next run, with the
uplink and shift fixes, 9. Since every detailed route had finished in under a minute with no
marker, the reservations were eased in three more steps, to 0.4, 0.35, 0.15, 0.1 and 0.15 on
Metal1 to Metal5 (Metal5 carries 9% of its tracks). A trial that also let clocks route on Metal2
put the routed insertion of ``core_clk`` at 3.8 to 4.5 ns, against 1.7 to 1.9 on Metal3 to Metal5,
since Metal2 is thin; clocks stay on Metal3 to Metal5.

Moving the SRAM clocks three levels up changed the tree and brought one track back, now on
Metal2 at (950, 1505) um. Every overflow since the bank gap was kept free had stood within 60 um
of the walk table's south-west corner: centred under the two tables, the walk table left 48 um
between its west end and the front-end band, and the routes to the lead table's pins from the
south pass there. The walk table now ends flush with the trail table's east edge
(``flow/macros.tcl``), which leaves that passage 97 um wide.

=========================  ======  =======  =========  ========  ========  ========  ========
Figure                     First   Upright  Every gap  Bank gap  Eased     Metal3    Walk
                                   eased    kept       kept      twice     0.15      table
                                                                                     moved
=========================  ======  =======  =========  ========  ========  ========  ========
Overflow (tracks)          50      9        45         15        1         0, then 1 0
Tightest area (um)         1454,   1440,    936, 1598  907, 1498 958, 1490 950, 1505 979, 1598
                           1037    1022
Detailed route markers     0       0        0          0         0         0         0
Global route demand        304207  301298   300994     296681    295328    295263    287614
=========================  ======  =======  =========  ========  ========  ========  ========

Every overflow counted here is against the adjusted capacity; the router reported free tracks
on every edge, and detailed routing left no marker. The last run has no overflow on any layer.
