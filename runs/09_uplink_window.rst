Uplink window at the pads
=========================

On the first tree the uplink window missed on both sides at the slow corner, while the fast
corner met it. ``ul_data[7]`` missed setup by 0.31 ns (arrival 17.91 ns against 17.60) and
``ul_frame`` missed hold by 0.29 ns (5.49 ns against 5.78); the report lines are kept with the
tools' log excerpts (``tools/log_excerpts.rst``).

The setup side was set by the paths from the DDR flops through the mux's data inputs. Each flop
is loaded on the edge that deselects its mux input and reaches the port only through the select
on the next edge, so those paths were judged at the wrong edge and added clock-to-output and the
mux's data arc (0.5 ns) to the window. The constraints now cut them (Functional mode constraints,
uplink), and the paths from ``dl_clk`` through each mux select time the window. The hold side is
the pads' own spread: data falling early through a 30 mA pad (3.72 ns) against ``ul_clk`` rising
late (4.45 ns) takes 0.73 ns of the 1.9 ns window, and the falling edge of ``ul_clk`` against
data rising late takes 0.65 ns more. Every stage of the tree between the ``dl_clk`` pad and the
mux selects adds its on-chip variation in full, since a clock that is data earns no
reconvergence credit.

The fixes shorten and centre that path:

* the link clock mux stands under the ``dl_clk`` pad, and the two inverters that the builder put
  between pad and mux are removed (``flow/clock_adjust.tcl``);
* a ``sg13g2_buf_16`` behind the delay cell ``u_ul_clk_delay`` drives the ``ul_clk`` pad. The
  delay cell alone drove the pad's input so slowly that the pad's rising edge, and its variation,
  grew;
* the forwarded clock's mux select is taken some levels up the uplink branch, ahead of the data
  muxes, which takes back what the delay cell adds. With two levels fixed, two routed runs came
  out 0.24 ns apart in the window's centre, because the builder's tree differs from run to run.
  The choice is now timed after the tree at the slow corner, alone in its session: straight onto
  the nets up to three levels up, or through a new buffer or inverter of each size from up to
  four levels up (``flow/uplink_centre.tcl``)::

      Uplink centre: 2 levels up, setup -0.003 ns, hold 0.111 ns
      Uplink centre: 2 levels up through a cell of size 8, setup 0.094 ns, hold 0.010 ns
      Uplink centre: 3 levels up through a cell of size 2, setup -0.010 ns, hold 0.141 ns

* the ECO stage on the routed layout (``make eco``) times the window again on extracted
  parasitics and sizes the two cells that drive the forwarded clock, the new select cell and the
  pad buffer; only those change, and their nets are routed again::

      ECO: routed window at the slow corner, setup 0.135 ns, hold 0.019 ns
      ECO: clock_ul_select sg13g2_buf_8, clock_ul_drive sg13g2_buf_8, setup 0.096 ns, hold 0.063 ns

Worst window slack of ``ul_data`` and ``ul_frame`` (ns), each corner timed alone. The first two
columns were timed with placement estimates, the others on the routed layout with extracted
parasitics (the kit's rules, capacitance scaled by 1.12 for the slow corner and 0.88 for the
fast one):

=============  ==========  ==========  =========  ==========  ==========  ==========
Corner, side   First tree  Cut, moved  Routed     Pad buffer  Centred     After ECO
=============  ==========  ==========  =========  ==========  ==========  ==========
slow, setup    -0.31       +0.02       +0.073     +0.015      +0.060      +0.095
slow, hold     -0.28       -0.03       -0.041     +0.147      +0.004      +0.071
fast, setup    +0.17       +0.28       +0.319     +0.284      +0.301      +0.316
fast, hold     +0.17       +0.28       +0.269     +0.343      +0.298      +0.320
=============  ==========  ==========  =========  ==========  ==========  ==========

The window is met at both corners. At the slow corner it has about 0.15 ns in all, which the
centring and the ECO now share; placement estimates and the routed layout differed by up to
0.1 ns in its centre, which is why the last step is taken on the routed layout. The 30 mA pads' own spread with 5% variation takes 1.38 ns of the 1.9 ns window; a
16 mA pad for ``ul_clk`` alone would give it about 0.07 ns more, which is a change to the RTL.
The cut flop paths are not proved by a test of the project yet.
