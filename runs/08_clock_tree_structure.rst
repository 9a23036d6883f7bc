Clock tree structure
====================

The tree builder's own run on the placed chip (leaves of 8, no other settings) gave 1.09 ns of
skew on ``core_clk`` and built the link domain into ``core_clk``'s tree through the link clock
mux, although the functional constraints hold that mux on ``dl_clk``: its report gave a latency
of 1.45 to 2.54 ns over ``core_clk``'s sinks, and two sinks on ``dl_clk``. The report lines are
kept with the tools' log excerpts (``tools/log_excerpts.rst``).

The builder follows the netlist, not the case analysis, so it found the 400 link registers
behind the mux's ``core_clk`` input. It also spread each delay line's 64 sample flops over eight
leaves of the general tree, and it balanced the SRAM clock pins with the flops, which left some
SRAMs clocked after the registers that take their read data.

The clock-tree stage (``make cts``) now builds the trees in these steps:

* Each line's sample rank gets a branch of its own before the tree is built: a ``sg13g2_buf_8``
  at the middle of the line drives eight ``sg13g2_buf_4`` leaves in the free row between the two
  lines of the channel, one over each group of eight taps. The builder takes each branch root as
  one sink.
* ``scan_en`` gets a tree of fanout 8 by location in place of the repair buffers, which ran 33
  deep.
* The link clock mux's ``core_clk`` input is taken off while the trees are built, so that
  ``dl_clk`` gets the link domain's tree through the mux. The mux now sits under the ``dl_clk``
  pad (``flow/port_cells.tcl``), and the two weak inverters that the builder put between pad and
  mux are removed.
* On the built tree, every SRAM clock pin moves up the tree, the ten downlink capture flops move
  to a buffer beside the mux, and the mux takes ``core_clk`` again from the nearest tree net in
  phase with the pad, for test mode. Two levels left the lead table 27 ps behind its read
  registers at the fast corner on placement estimates, so the SRAMs now move three levels; the
  address and data paths into the SRAMs had about 5 ns to spare.

The builder gets a skew bound of 0.3 ns. Figures at the slow corner, without on-chip variation,
before timing repair:

=====================================  ===============  ===============
Figure                                 Builder alone    Clock stage
=====================================  ===============  ===============
core_clk skew (ns)                     1.09             0.39
core_clk insertion from the pad (ns)   2.54             2.03
Worst sample-rank skew of a line (ps)  not built apart  9.9
SRAM clock ahead of its read regs (ns) -0.06            0.11
link_clk sinks                         2                408
scan_en tree depth                     33               4
=====================================  ===============  ===============

The routed trees of the last run (``12_routed_chip``) have 0.22 ns of skew at 1.80 to 2.03 ns
of insertion at the slow corner, 0.08 ns at the fast one, and every SRAM clocked 0.47 ns (slow)
and 0.19 ns (fast) ahead of its read registers. The clock checks (``make cts``, ``make final``,
``flow/clock_report.tcl``) also list the earliest and latest registers. The latest are the register file's acquisition registers behind their clock gates,
about 0.3 ns after the mean.
