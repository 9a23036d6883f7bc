First sign-off of the routed chip
=================================

The sign-off command ran on two copies of the routed chip, without the function group: the first on
the final layout of commit 342d72e, the second on that of commit d8de758 (filled, sealed GDS), with
the timing, layout, logic and decks groups. Each run read a copy of ``signoff/tdc_chip.toml`` whose
``[files]`` point at a snapshot of ``build/flow/final``, so that the flow could go on meanwhile. The
second run took 58 minutes, 56 of them in DRC.

Its verdict lines::

    PASS  slack        39 of 39 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 149 s
    PASS  lvs          26 of 26 items passed, 1532 s
    FAIL  clocks       11 of 13 items passed, 223 s
        fail port_skew/func/slow_1p08V_125C/link_clk: 0.65655 ns (at most 0.6)
        fail port_skew/shift/slow_1p08V_125C/core_clk: 1.7855 ns (at most 1.2)
    FAIL  routing      5 of 6 items passed, 488 s
        fail top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 979.000 105.000 um ...
    FAIL  drc          3 of 7 items passed, 3346 s
        fail rule/M2Fil.b: 59 of 'Min. Metal2:filler space = 0.42' ...
    ERROR rtl          yosys exited with 1: ... Cannot add cell `\clock_ul_drive' because a signal
                       with the same name was already created

Setup and hold passed in both modes at all three corners, and the first run's shift hold misses
(-0.547 ns) were gone after the shift hold repair of run 11.

Diagnosis and what followed:

* The netlist that sign-off writes from the layout gives two inserted buffers (the ``scan_en`` tree
  and the ``ul_clk`` drive) the names of nets, which stops Yosys, and with it rtl, structure,
  crossings and equiv. The same nets are the 887 that parasitics finds without parasitics. The
  buffers need names of their own; this is open.
* The port pins lie on TopMetal2 over the bond pads, which the top-layer rule counts as signal
  shapes above Metal5. The bond pad's pin also has Metal2 to Metal5 shapes, so the port pins can be
  drawn on Metal5; this is open.
* The tiled metal fill comes within 0.42 um of drawn metal in 97 places; this is open.
* The two port-skew items are the link's pad registers, clocked apart by design: the downlink
  capture flops early for hold, and the uplink DDR cells on their own balanced branch. They are now
  listed under ``[[timing.offset]]`` with that reason; no whole run has confirmed it yet.
* power and ir stopped because the design had no bench yet; it has one now.

==========================  =======================  =======================
Figure                      Run on 342d72e           Run on d8de758
==========================  =======================  =======================
Worst setup, all corners    0.000 ns (met)           0.000 ns (met)
Worst hold                  -0.547 ns (shift, slow)  +0.089 ns (func, fast)
Slew failures               4 pins                   0
DRC markers                 not run                  97
LVS                         not run                  pass
Core-clock insertion        --                       1.867 ns (mean, slow)
Die                         2,262 um square          2,262 um square
==========================  =======================  =======================
