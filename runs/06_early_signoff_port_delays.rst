Early sign-off of the constraints
=================================

The sign-off command's early run on the placed DEF read both modes' constraints at every corner.
It passed the exceptions and the constrained check, and failed the SDC check on two groups of
inputs::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2]: no [[timing.port]] gives input_ns (the SDC has [2, 4] ns as written at slow_1p08V_125C)
    fail input_delay/shift: dl_data[0], dl_data[1], dl_data[2] and 2 more: no [[timing.port]] gives input_ns (the SDC has [2, 12] ns as written at slow_1p08V_125C)

The locked limits give no input budget to the scan inputs in func or to the downlink in shift,
and an input delay on a port without a budget counts as helping. Both groups carry no data in that
mode: the scan flops ignore their scan inputs while ``scan_en`` is low, and the downlink capture
flops shift while it is high. They are now treated like the asynchronous inputs: a reference edge
of 0 ns, a maximum delay (one core period for ``scan_in`` in func, half a shift period for the
downlink in shift) and no hold requirement. That keeps their endpoints constrained without a port
delay.

=============  ========================  ==================
Check          Before                    After
=============  ========================  ==================
sdc            19 of 21 items            21 of 21 items
constrained    19 of 19 items            19 of 19 items
exceptions     3 of 3 items              3 of 3 items
Verdict        SIGNOFF FAIL              SIGNOFF PARTIAL
=============  ========================  ==================

The run noted that the multicycle and false paths of the uplink window (the paired ``link_clk``
and ``ul_clk`` edges) are not proved by it and need a proof or assertion of the project. The run
used a configuration with the design description that the early run needs, since the project's own
was not written yet. Placement figures after the change: core_clk WNS +1.014 ns, hold -0.548 ns
before the tree.
