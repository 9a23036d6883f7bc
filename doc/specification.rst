=========================
Wisenta-TDC specification
=========================

Wisenta-TDC is an 8-channel time-to-digital converter with histogramming for a scanning lidar. It is built flat in
IHP SG13G2 as the chip ``tdc_chip``, which holds a 64-pad ring and the core ``tdc_core``. Each comparator pulse on
``hit[c]`` runs down two 64-tap delay lines that the core clock samples. The fronts of the pulse become one
event, which waits in the channel's FIFO. One shared pipeline converts the event's codes to picoseconds, corrects the
arrival for walk and for the laser-fire offset, and counts it into the channel's histogram bank. You configure the
chip and read its histograms over a 50 MHz DDR link that the host clocks. The ports, registers and link formats are
given in the Wisenta-TDC interface.

One die serves two speed grades. Release 2.0 is laid out and signed off with the core clock at 7.5 ns
(133.33 MHz), and the same layout is signed off again at 8.51 ns (117.5 MHz), the grade of releases 1.0 and 1.1.
The function, the pads and the outline are the same in both.

The design holds about 31,800 cells, about 6,900 of them flip-flops (2,048 in the lines), and 11 SRAMs.

.. list-table:: Units
   :header-rows: 1
   :widths: 30 30 40

   * - Unit
     - Instances in ``tdc_core``
     - Function
   * - ``tdc_line``
     - ``channel[c].u_lead_line``, ``channel[c].u_trail_line``
     - Delay line, sample and resample ranks, front decode
   * - ``channel_frontend``
     - ``channel[c].u_frontend``
     - Pairs fronts into events, stamps them
   * - ``event_fifo``
     - ``channel[c].u_fifo``
     - Event queue of ``EVENT_FIFO_DEPTH`` entries
   * - ``event_arbiter``
     - ``u_arbiter``
     - Round-robin grant into the pipeline
   * - ``correction_pipeline``
     - ``u_correction``
     - Lead, trail and walk tables, arithmetic, binning
   * - ``histogram_bank``
     - ``channel[c].u_bank``
     - Read-modify-write of one two-port bank
   * - ``calibration_engine``
     - ``u_calibration``
     - Code-density tables from ambient hits
   * - ``acquisition_control``
     - ``u_acquisition``
     - Shots, laser fire, frame sequencing, readout
   * - ``register_file``
     - ``u_registers``
     - Registers, table access, readback
   * - ``link_rx``, ``link_tx``
     - ``u_link_rx``, ``u_link_tx``
     - Downlink packets, uplink frames

Operation
=========

A session runs as follows.

#. After ``rst_n`` rises, the core writes zero to all 512 bins of the eight banks in parallel (512 core cycles, about
   4.4 us) and enters the banks-clear state, called idle below. Idle begins 517 core cycles after the first
   ``core_clk`` rising edge that samples ``rst_n`` high: 1 cycle for the reset synchronizer, 512 for the sweep and 4
   for the last writes.
#. You write the acquisition registers. You then preload the lead, trail and walk tables over the link, or preload the
   walk table and calibrate the lead and trail tables from ambient hits.
#. You send a frame start. On each synchronized rising edge of ``shot_sync`` the chip fires ``laser_fire`` and opens a
   shot window, and every return inside a window is counted into its channel's histogram.
#. After SHOTS_PER_FRAME shots the channels stop, the pipeline drains and ``frame_done`` rises. The chip sends the
   histogram frame up the link and clears each bin behind its read. ``frame_done`` then falls and the chip is idle.

A frame start and a calibration start are accepted only in idle, so every frame begins with clear banks.

Delay lines and decode
======================

Both lines of channel *c* are driven by ``hit[c]`` itself. A tap is ``sg13g2_dlygate4sd2_1`` followed by
``sg13g2_buf_1``, and the buffer output of tap *k* is line node *k*, which drives tap *k*\ +1 and sample flop *k*.
The sample rank takes the nodes with no logic in front of it. A resample rank follows, and the decode from the
resample rank to the registered ``front_valid`` and ``front_code`` takes one cycle, so a front first seen by sampling
edge T is reported at edge T+2.

The tap is sized from the transition that its line times, at its extracted load of about 8 fF (next tap, scan flop D
pin and wire). Because the cell falls more slowly than it rises, a pulse widens as it travels and no front is lost
inside the line. One ``sg13g2_dlygate4sd2_1`` alone rises in about 130 ps at the fast corner, which gives a line of
8.4 ns and leaves fronts in the last 0.1 ns of a cycle unsampled.

.. list-table:: Line sizing
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fast corner
     - Slow corner
   * - Tap delay
     - about 167 ps
     - about 390 ps
   * - Line delay, 64 taps
     - about 10.7 ns
     - about 25.0 ns
   * - Required line delay (8.51 ns period plus 5%)
     - 8.95 ns
     -
   * - Margin
     - about 1.75 ns
     -
   * - Codes in one 8.51 ns period
     - about 51
     - about 22
   * - Codes in one 7.5 ns period
     - about 45
     - about 19
   * - Consecutive samples that see one front
     - 1 or 2
     - 2 or 3

Only codes of the first period occur, so the table entries above about 50 (fast) or 21 (slow) get no calibration
counts at 117.5 MHz, and those above about 44 (fast) or 18 (slow) none at 133.33 MHz. The line must span the
longer of the two periods, so the 8.95 ns of the 117.5 MHz grade binds, against 7.88 ns at 133.33 MHz. The
line-delay script measures the timed transition of every line with extracted parasitics.

The decoder works on the resample rank *s*, where *s[k]* is 1 when node *k* was high at the sampling edge. For each
position *p* from 0 to 62 it sets a marker as follows.

* Lead line (``TRAIL`` = 0): *s[p]* is 1 and *s[p+1]*, *s[p+2]* are 0, with *s[64]* read as 0.
* Trail line (``TRAIL`` = 1): *s[p]* is 0 and *s[p+1]*, *s[p+2]* are 1, with *s[64]* read as 1.

The current front is the smallest marked position, the front nearest the input. The decoder keeps the front of the
previous sample, reported or not, and reports the current one when the previous sample held none or held its front
deeper than the current one. Old fronts only move deeper between samples, so a front is reported once, in the first
sample that sees it. A ones count is not used, because a line can hold a whole pulse. Fine code *p* means that the
front has passed nodes 0 to *p* at the sampling edge.

Leads of one channel are at least 8 cycles apart, so a lead line never holds two leads and that rule finds every
lead. Trails can be far closer, because a long pulse may end a few nanoseconds before the next pulse begins. A trail
that follows the previous one by less than one period lies deeper than the previous one did a sample earlier, or
is first seen by the same sample, and the rule misses it. A trail is therefore also reported in three more cases.

* The trail line reports its current front when *s[0]* was 1 in the previous sample and is 0 now, since ``hit``
  has then fallen after the previous sampling edge.
* When the previous sample held no trail and the current one holds two, the trail line also reports the deeper one
  as an older second front (``second_valid``, ``second_code``).
* ``channel_frontend`` takes the trail line's current front as new when the lead line reports a lead in the same
  cycle and the trail code is the smaller, because that trail came after a new lead.

Each case reports only a front that entered the line after the previous sampling edge, so no front is reported
twice, and together they report every trail of pulses within the limits given under Events, at both corners. The
decode of both fronts stays within its one cycle.

A low time between two pulses narrows as it travels, by the 13 ps (fast) to 35 ps (slow) a tap by which the tap's
fall is slower than its rise, so about 0.7 ns (fast) to 0.8 ns (slow) over the codes of one period. The next lead
is marked only with two low nodes behind it (0.36 ns fast, 0.85 ns slow), which gives a shortest low time at the
pad of about 1.0 ns at the fast corner and 1.6 ns at the slow one. The bench's line model counts both returns of
the case above down to 1.00 ns (fast) and 1.58 ns (slow) at 8.51 ns, and 0.92 ns and 1.52 ns at 7.5 ns, and loses
returns below. The limit under Events, 2 ns, leaves 0.4 ns of that.

Events
======

``channel_frontend`` pairs the fronts of its channel. Fronts are stamped from the free-running 16-bit cycle counter
of ``acquisition_control``, corrected for the decode latency, so a stamp is the count at the sampling edge that first
saw the front. An event is 38 bits.

.. list-table:: Event
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Field
     - Value
   * - 37:22
     - ``lead_coarse``
     - Lead stamp minus the stamp of the last laser fire, modulo 2^16
   * - 21:16
     - ``lead_fine``
     - Lead fine code
   * - 15:10
     - ``trail_fine``
     - Trail fine code
   * - 9:0
     - ``width_cycles``
     - Trail stamp minus lead stamp, saturating at 1023

A channel accepts fronts while it is enabled in CHANNEL_ENABLE and a frame is taking shots or a calibration is
counting. During a frame a lead opens an event only inside a shot window. In calibration every lead is accepted. The
next trail closes the event, which enters the FIFO in the following cycle. Because the window compares stamps, an
accepted lead has a coarse stamp below RANGE_CYCLES and the 16-bit difference never wraps into a false return. A pulse
that spans a laser fire keeps its width, because both stamps come from the free-running counter.

The special cases are handled as follows. Every event counter of a channel (the three below, ``overflow_count`` and
``out_of_range_count``) is 16 bits wide, saturates and is cleared at frame start.

* A lead before the first shot or between windows is ignored and counted in ``window_reject_count``. Its trail then
  finds no open lead.
* A second lead while an event is open drops the open event and is counted in ``lead_drop_count``. The new lead opens
  an event.
* A trail with no open lead is discarded and counted in ``orphan_trail_count``.
* Fronts reported in one cycle are taken oldest first, and the larger code is the older front. The older of two
  trails comes first, then the lead and the nearer trail in the order of their codes. Each trail closes the open
  event or is an orphan, and each lead opens an event, dropping and counting an open one, so a lead followed by a
  nearer trail gives an event of width 0. When both trails close events in one cycle, the nearer trail's event
  enters the FIFO first and the older trail's one cycle later, and an event that new fronts close in that later
  cycle is lost and counted in ``lead_drop_count``. Only hits closer than the limits below can cause that.
* After the last shot window of a frame, a channel whose event is open goes on taking trails, and the next trail
  closes the event (Acquisition gives the limit). Leads are then not taken, and a trail with no open event is not
  counted.
* Otherwise, while the channel is not accepting, no event is opened, an open lead is discarded without a count,
  and trails are not counted.

Hits on one channel closer than 8 cycles (68 ns), pulses narrower than 1 ns at the pad, and low times between two
pulses under 2 ns at the pad, are out of specification. They may be merged or dropped, but never corrupt another event.

FIFOs and arbiter
=================

Each channel's ``event_fifo`` holds ``EVENT_FIFO_DEPTH`` events (2 to 8, set to 2 after trial synthesis). An event pushed while the FIFO is
full is dropped and counted in ``overflow_count``. ``event_arbiter`` grants one FIFO head a cycle, round robin. After
it grants channel *c*, priority starts at *c*\ +1. Its output is registered.

The pipeline takes one event a cycle, which is the full load of 8 channels at one pulse every 8 cycles. The bench
run ``workload`` must report ``events_per_1000_cycles`` of at least 1000. When all 8 channels return in one cycle, the
8 events are granted in 8 consecutive cycles, and ``burst_drain_cycles`` must be at most 8 with nothing lost. Depth 2
holds that burst with room for the next pulse of every channel, and a larger depth only adds burst tolerance. In calibration the arbiter grants every other cycle.

Correction
==========

``correction_pipeline`` reads the lead and trail tables at ``{channel, fine}``, registers the data at the macro pins,
and computes exactly, in signed arithmetic wide enough never to wrap:

* ``lead_ps = lead_coarse * period_ps - lead_t`` and ``tot_ps = width_cycles * period_ps + lead_t - trail_t``, where
  ``lead_t`` and ``trail_t`` are the unsigned table entries.
* ``d = tot_ps - walk_base``. For ``d < 0`` the walk bin and fraction are 0. Otherwise ``q = d >> walk_shift`` is the
  bin and ``((d << 8) >> walk_shift) & 255`` the fraction, and for ``q > 31`` the bin is 31 and the fraction 255.
* The walk entry at ``{channel, bin}`` holds a signed offset in bits 31:16 and a signed slope in bits 15:0, and
  ``correction = offset + ((slope * fraction) >>> 8)``, an arithmetic shift that rounds toward minus infinity.
* ``arrival = lead_ps - correction - laser_offset_ps`` and ``rel = arrival - window_start``.
* For ``rel < 0`` or ``(rel >> bin_shift) > 511`` the event is discarded and counted in the channel's
  ``out_of_range_count``. Otherwise bin ``rel >> bin_shift`` of bank ``channel`` is incremented.

The variables are the registers of the same names. The pipeline has no back-pressure and never stalls. In
calibration it reads no table. Each granted event then increments bin ``lead_fine`` of its bank in one cycle and bin
``64 + trail_fine`` in the next, and skips the increment of a line that is done.

Histogram
=========

Each ``histogram_bank`` drives one two-port 512 x 16 SRAM, reading through port A and writing through port B. Bin *b*
is read at edge *t*, its data is registered at *t+1*, and the count plus one, saturating at 65535, is written at
*t+2*. The SRAM has no collision handling, so an increment whose bin matches one of the two pending operations (read
at *t-1* and *t-2*) takes the newest pending value in place of the SRAM data. The pending entries carry valid bits that
advance every cycle and are cleared by any bank clear, readout or calibration hand-over, so no count crosses a clear.

Readout and calibration use the bank's side port, which is granted in cycles with no increment. Every granted side
read returns the count one cycle after its read edge and writes zero behind it, and it stands as a pending entry of
value 0 for forwarding. The path from the registered data through the add and the forwarding multiplexer to port B
is one cycle (about 2.5 to 3 ns).

Calibration
===========

CONTROL.calibration_start in idle starts a calibration of both lines of every enabled channel, with
N = CAL_CONTROL.cal_log2_hits clamped into 10 to 15. You must keep the laser off, because the engine does not change
LASER. The channels accept every front and the pipeline counts lead codes into bins 0 to 63 and trail codes into bins
64 to 127 of the channel's bank. Each line counts its increments and is done when it reaches 2^N.

Lines are built one at a time as they become done, the lowest waiting line first (line 2\ *c* is the lead line
and 2\ *c*\ +1 the trail line of channel *c*), so a build never waits for a lower line. After a done line's last increment is written, the engine reads its 64 bins through the side port,
clearing each, and writes entry ``{channel, k}`` of the line's table for *k* = 0 to 63::

   t(k) = (period_ps * (2 * C(k-1) + n(k))) >> (N + 1)
   C(k-1) = n(0) + ... + n(k-1),  C(-1) = 0

Entry *k* is thus the mid-point of code *k* in picoseconds from the sampling edge. Writing the 64th entry sets the
line's valid flag. Because the line under build is done, its bank sees at most one increment every other cycle and
the side reads always find free cycles.

Calibration ends when every enabled line is done and built, on CONTROL.calibration_abort (which sets
FLAGS.calibration_aborted), or when CAL_CONTROL.cal_timeout expires (units of 1024 cycles, 0 for none, setting
FLAGS.calibration_timed_out). At every end the channels stop accepting, the FIFOs, arbiter and pipeline drain in
64 + 16 x EVENT_FIFO_DEPTH core cycles (96 at the chip's depth of 2), the pending increments are written, a line
under build is finished, and bins 0 to 127 of every bank are swept to zero (128 cycles). Only then is idle entered,
so no event of the calibration reaches a later frame. Idle begins 198 + 16 x EVENT_FIFO_DEPTH core cycles (230 at
the chip's depth of 2) after the edge at which the end begins (the drain, 2 cycles of hand-over, the sweep and 4
cycles for the last writes), or, when a line is still being built as the drain ends, 133 cycles after that build
ends. A line that is not built keeps its old table and valid flag, and its bit is set in CAL_INCOMPLETE. A line
that is being built when an abort or time-out arrives is finished.
No other build starts after that, so a line that reaches its 2^N hits during the drain is not built and is flagged.

Acquisition
===========

``acquisition_control`` keeps the free-running 16-bit cycle counter, which starts at core reset. ``shot_sync`` passes
a two-flop ``synchronizer``, so you must hold it high and low for at least 2 core cycles each. A rising edge fires
when a frame is taking shots, no window is open, and fewer than SHOTS_PER_FRAME shots have been taken. ``laser_fire``
then rises for LASER.fire_cycles cycles (0 acts as 1) and a shot window opens. The fire stamp is the count at the
``core_clk`` edge at which ``laser_fire`` rises, so a lead first seen by that edge has ``lead_coarse`` 0. The window
accepts leads whose stamp lies in [fire stamp, fire stamp + RANGE_CYCLES), which are those first seen by that edge
and the RANGE_CYCLES - 1 edges after it. A shot that fires while ``laser_fire`` is still high from the shot before,
which needs LASER.fire_cycles above RANGE_CYCLES, holds ``laser_fire`` high until fire_cycles cycles after the later
shot, with no new rising edge, so an edge-triggered laser fires once for both. Keep fire_cycles at or below
RANGE_CYCLES to avoid it. An edge while a window is open is ignored and counted in ``shot_ignored_count``, and an
edge at any other time is ignored without a count. With LASER.laser_en at 0 an edge still opens a window, but
``laser_fire`` stays low. ``laser_en`` follows LASER.laser_en.
Both laser outputs are low in reset and while ``test_mode`` is high.

A frame has three phases.

#. Shots. It starts with an accepted frame start, which clears every event, shot and drop counter.
#. Drain. After SHOTS_PER_FRAME shots with the last window closed, or on CONTROL.frame_abort, the channels stop
   taking leads. After the last window a channel whose event is open takes the next trail, which closes the event,
   for about 1024 cycles, since the width saturates at 1023 cycles: with *L* the last edge that accepts a lead, a
   trail first seen by edge *L*\ +1025 or earlier is taken. An event still open then, and every open event of an
   aborted frame, is discarded without a count. The FIFOs, arbiter and pipeline drain in
   64 + 16 x EVENT_FIFO_DEPTH core cycles (96 at the chip's depth of 2), enough for full FIFOs at one event every
   other cycle, and the last increments are written. The drain count starts at the end of the last shots-phase
   cycle and starts again in every cycle in which a channel still waits for a trail, so ``frame_done`` rises that
   many cycles after the later of the two. At depth 2, after a last trail first seen by sampling edge *E*, it rises
   at edge *E*\ +99, or at *L*\ +1122 if that is earlier, when the wait ends first.
#. Readout. ``frame_done`` rises and the chip sends the histogram frame, reading banks 0 to 7 in bin order and writing
   zero behind each read. ``frame_done`` falls and idle is entered once the last word has been passed to the uplink.
   The frame takes at least 4,142 link cycles (82.8 us) at the pads.

A frame start is refused outside idle, and also when the lead table, trail table or walk table of an enabled channel
is not valid. With SHOTS_PER_FRAME at 0 a frame drains at once and sends an empty histogram. An aborted frame is read
out normally with the shots taken so far, and bit 0 of its status word is set. A frame start that you send after you
have received the previous frame's CRC is always accepted.

Link
====

The link domain, clocked by ``link_clk`` from ``dl_clk``, captures the downlink in DDR cells beside the north pads,
deframes each packet and checks its CRC-8. A packet with an error is dropped whole and counted, so nothing is applied
before its CRC passes. A good packet crosses to the core as one word through a ``cdc_fifo`` that holds 5 packets (4 entries and its registered output), and the core
executes the commands one at a time in arrival order. On the way back, the histogram readout and the readback of
``register_file`` share ``link_tx`` through one arbiter, and a frame that has begun owns the link until its last
word. ``link_tx`` appends the CRC-32 and drives the uplink DDR cells and ``ul_clk``. The formats are given in
the Wisenta-TDC interface.

Crossings and resets
====================

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 20 25 55

   * - Domain
     - Clock
     - Contents
   * - Core
     - ``core_clk``
     - Everything but the link domain
   * - Link
     - ``link_clk`` (``dl_clk``, or ``core_clk`` in ``test_mode``)
     - Downlink capture, deframer and CRC-8 check, write side of the downlink ``cdc_fifo``, read side of the uplink
       ``cdc_fifo``, uplink DDR outputs and ``ul_clk``

Packets and uplink words cross in Gray-pointer FIFOs behind the ``cdc_fifo`` wrapper. ``shot_sync``, the reset state
of each domain as seen by the other, and status bits pass two-flop ``synchronizer`` cells.

``rst_n`` is asserted asynchronously in both domains, and it is released in each domain by its own
``reset_synchronizer`` (``u_core_reset``, ``u_link_reset``) on the second edge of that domain's clock. You must hold
``rst_n`` low for at least 100 ns with both clocks running. That gives at least five edges of ``link_clk`` and eleven
of ``core_clk`` inside the reset, which covers the two stages of each reset synchronizer and of every pointer and
status synchronizer in the crossing FIFOs, with a cycle to spare. A reset during a transfer discards every packet and
word in flight in both crossing FIFOs. A packet is never executed in part, and an uplink frame that is cut short
fails the receiver's length or CRC check.

Both domains take their reset from ``rst_n``, so a domain is in reset alone only while its own clock has not yet
given the two edges that release it. That is the case when ``dl_clk`` is absent or starts late, or when ``core_clk``
is stopped. No port accepts a transfer while the logic behind it is in reset.

* With the core domain alone in reset, the link domain drops every downlink packet without counting it, and
  ``ul_frame`` stays low. Hits and ``shot_sync`` are ignored, and ``laser_fire``, ``laser_en`` and ``frame_done`` are
  low.
* With the link domain alone in reset, nothing is captured from the downlink. The core writes no uplink word, so a
  readout or a readback waits, with ``frame_done`` high in a readout, until the link domain is out of reset. Shots,
  events and calibration go on.

After ``rst_n`` rises with both clocks running, the core leaves reset within 2 core cycles and the link domain within
2 link cycles, and the link domain sees the core out of reset 2 link cycles later. Every packet that starts 100 ns
or more after ``rst_n`` rises is therefore received. A packet that starts earlier is either executed whole or dropped
whole without a count. After reset the registers hold their reset values, every flag and counter is 0,
``frame_number`` is 0, and the table contents are undefined with every valid flag clear. The core then sweeps the
banks and enters idle. While the sweep runs (STATUS.clearing), register and table accesses are accepted, and frame
and calibration starts are refused.

Test
====

Every flop is a scan flop on one of 4 chains of about 1,750 flops, with ``scan_in`` on the south pads and
``scan_out`` on the north pads. The chains are stitched by location after global placement. Link-domain and
negative-edge flops sit at the head of one chain behind a lockup latch (``sg13g2_dllrq_1``). Clock gates are
``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, with ``scan_en`` on their test enable, so every gate is
open during shift.

.. list-table:: Test modes
   :header-rows: 1
   :widths: 25 15 15 45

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
     - Chains shift on ``core_clk`` at 25 MHz
   * - Scan capture
     - 1
     - 0
     - Flops capture on ``core_clk``

While ``test_mode`` is high, the reset synchronizers are bypassed so that ``rst_n`` acts directly,
``u_link_clock_mux`` clocks the link domain from ``core_clk``, and both laser outputs are low. In shift only the
``scan_*`` ports carry data, and the other outputs are excepted from the shift budget for that reason. A shift
simulation through every chain and a four-state simulation, in which no control output is unknown after reset, are run
by the project's own scripts.

Floorplan
=========

The die is square and core-limited. This section gives the frozen die; the compact die is derived the same way at a
higher utilization (Release 3.1, Compact die at 70%). The RTL is frozen, and the outline is fixed from the
cell area measured at freeze: 52% utilization of the core left after the SRAMs, their halos and the keep-out. Flops count at the area of
their scan twins, which replace them after the floorplan. The die is 2,262 um square, 5,116,644 um2.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Standard cells at synthesis, 706,907 um2 at 52%
     - 1,359,437 um2
   * - 11 SRAMs with 10 um halos
     - 979,775 um2
   * - Keep-out, 300 x 300 um
     - 90,000 um2
   * - Core, 2,429,212 um2, rounded up to 413 rows of 3.78 um
     - 1,561.14 um square
   * - Pad ring (70 um seal ring offset, 70 um bond pad, 180 um pad cell) and a 30 um gap, each side
     - 350 um
   * - Die, the core rounded up to a whole micron plus two ring margins
     - 2,262 um square, 5,116,644 um2

The floorplan stops when a synthesized netlist's cell area lies more than 3% from the frozen 706,907 um2, since the
outline must then be derived again. After freeze an RTL change needs a reason from a report, a review or a failing
test.

Pads on the west and south sides are spread evenly (101.375 um pitch), which puts ``hit[0]`` (pin 2) at a core
height of about 1,438 um. Pads on the north and east sides sit at 80 um pitch from their west and
south ends, so the ring's spare length lies at the north-east corner and no signal pad faces the keep-out. Core
coordinates below are from the core's south-west corner.

.. list-table:: Regions
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Place
   * - Keep-out
     - 300 x 300 um at the north-east corner of the core (x from 1,260.48 to 1,560.48 um, y from 1,257.36 to
       1,557.36 um, since the core snaps to 1,560.48 x 1,557.36 um on the site grid). No cells, and a routing blockage on Metal1 to Metal5, so only TopMetal1 and TopMetal2 cross it. It holds the
       process monitor that is added at assembly.
   * - Channel front ends
     - West band about 560 um deep, one slice of about 160 um a channel, channel 0 at the north edge, so each slice
       faces its hit pad. The two lines of a channel are regular rows at the band's west edge, with the decoders,
       event logic and FIFO east of them.
   * - Lead and trail tables
     - Side by side at the north edge east of the band, R0 with pins south, about 554 um wide with halos
   * - Walk table
     - Below the lead and trail tables, MX with pins north, facing them across one channel for the read registers
   * - Downlink
     - ``link_rx`` between the tables and the keep-out. Its capture flops sit in rows along the north edge beside
       the ``dl_*`` pads (pins 53 to 58).
   * - Arbiter and correction pipeline
     - Centre, between the front-end band and the banks
   * - Histogram banks
     - East half, two columns of four. Each pair of rows is an R0 bank over an MX bank around a logic channel that
       holds both banks' read-modify-write logic.
   * - Uplink
     - A strip along the east edge holds the uplink DDR output cells beside the ``ul_*`` pads
   * - Acquisition control
     - South-west, below channel 7's slice, between ``core_clk`` (pin 23) and ``laser_fire`` (pin 14)

Macros are placed R0 or MX, never rotated. Signals route on Metal1 to Metal5.

Spare cells
-----------

The layout of release 2.0 carries 384 spare cells, about 1% of the placed cells, so that a later fix can change metal
alone; release 3.0 carries 504 on each die (Release 3.0, Spares). They
are created after global placement in groups of four, of two kinds that alternate: an inverter, a NAND2, a NOR2 and
a scan flop, or a buffer, an XOR2, an A21OI and a MUX2. Each group is laid at a cell sampled from the middle of its
unit's own cells (20th to 80th percentile in each axis), clear of the delay-line rows and the keep-out, and detailed
placement legalizes it. The control logic (acquisition, register file, both link units and each histogram bank)
gets one group for every 150 of its cells, the data paths one for every 1,000, and every unit at least one group,
so that each of the 47 unit regions holds spares. A spare is named ``spare_<unit>_<group>_<kind>``.

Every input is tied low through ``sg13g2_tielo`` cells of at most eight loads, the library's fanout limit, and every
output is left open. The gates are dont_touch, so that repair neither removes nor resizes them. The flops are not,
because a dont_touch flop stops the clock tree builder. They hang on ``core_clk`` as sinks of its tree instead, so
that a fix finds a balanced clock at each of them, and their reset is tied low, which holds them cleared. A flop with
a tied clock would be an unclocked register, which the constraint checks refuse. The 48 spare flops add 48 sinks to
the tree's 6,856. ``make check-spares`` counts the free spares of each kind inside each unit's region (the box from
the 10th to the 90th percentile of its cells' centres, widened by 10 um) and fails a region without one, a spare in
the lines or the keep-out, an input that is not tied and a gate without dont_touch.

A metal-only fix starts from the final database. It clears the chosen spare's dont_touch, disconnects its inputs from
the tie net and connects its pins to the fix's nets (a flop also to its reset, and to a scan chain through SCD and Q
if it must be scanned). Only the changed nets are then routed again (``global_route -start_incremental``,
``odb::dbWire_destroy`` on each, ``global_route -end_incremental``, ``detailed_route``), so the base layers stay as
they are, and the fix's sign-off lists the spares it uses under ``[frozen] except``.

Clocking
========

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - Port ``core_clk``, pin 23
     - 7.5 ns or 8.51 ns by grade (func), 40 ns (shift)
     - 250 ps, 50 ps
   * - ``link_clk``
     - Port ``dl_clk``, pin 55
     - 20 ns, asynchronous to ``core_clk``
     - 500 ps, 50 ps
   * - ``ul_clk``
     - Generated on port ``ul_clk``
     - 20 ns
     - 50 ps, 50 ps

``core_clk`` has one tree from its south pad. Its insertion from the pad is at most 3.5 ns and its skew at most 0.6 ns.
Each line's 64 sample flops hang on a local balanced branch placed in the line's rows, with at most 50 ps of skew at
both corners. That is well under one fast tap (167 ps), so neighbouring flops never sample out of order and the code
density stays monotonic for calibration. ``link_clk`` passes ``u_link_clock_mux`` and has a short branch to the
downlink capture flops beside the north pads, a balanced branch to the uplink DDR cells beside the east pads, and a
branch to the rest of the link domain.

The SRAMs set the core period. Clock to read data at the slow corner is set against 7.5 ns less 0.25 ns of
uncertainty (7.25 ns), with 5% OCV on the read.

.. list-table:: SRAM read budget, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Clock to read data
     - With 5% OCV
     - Left for the read register
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist`` (lead, trail)
     - 6.25 ns
     - 6.56 ns
     - 0.69 ns
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (walk)
     - 5.13 ns
     - 5.39 ns
     - 1.86 ns
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist`` (banks)
     - 6.36 ns
     - 6.68 ns
     - 0.57 ns

The remainder must hold the register's setup, its wire and the clock skew between macro and register. Read data is
therefore registered beside the pins with no logic in front, and each SRAM clock arrives no later than its read
register's clock. The same rule helps address hold into the macros, which is 0.85 ns at the slow corner.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 28 50

   * - Interface
     - Limit
     - Derivation
   * - ``dl_data``, ``dl_frame``
     - Valid 1.0 to 4.5 ns after each ``dl_clk`` edge
     - Each nibble is captured on the opposite edge 10 ns later, which leaves about 4 ns of setup slack after the
       500 ps uncertainty. The input pad falls about 0.55 ns more slowly than it rises, so a rising nibble against a
       falling ``dl_clk`` keeps only part of the 1.0 ns for hold, and delay cells in the data paths close it.
   * - ``ul_data``, ``ul_frame``
     - Within 1.0 ns of each ``ul_clk`` edge, 50 ps uncertainty
     - Data and ``ul_clk`` leave on the same ``link_clk`` edge through identical DDR cells on one branch, so the
       host clock's jitter is common and the window is a skew limit. The table below breaks it down.
   * - ``laser_fire``, ``laser_en``, ``frame_done``
     - At most 12 ns from the ``core_clk`` pad, 10 pF
     - 3.5 ns insertion, about 1 ns for the flop and its wire, and about 4.1 to 4.3 ns for the output pad into
       10 pF give about 9 ns, about 3 ns inside the limit. The limit is one period plus 4.5 ns at 133.33 MHz and
       plus 3.49 ns at 117.5 MHz, the same 12 ns in both grades.
   * - ``scan_out``
     - 2 to 12 ns after the ``core_clk`` pad, shift
     - The same path with 16 mA pads gives about 9 ns.
   * - ``scan_in``
     - Held 2 ns and valid 12 ns after the ``core_clk`` pad, shift
     - The clock reaches a chain's first flop up to 3.5 ns after the pad, so the input paths need hold padding of
       up to about 1.5 ns less the pad's own delay. Setup has over 20 ns of slack. ``scan_en`` is held high by
       case analysis in shift and low in func, so it is timed in neither mode, and you must change it only while
       ``core_clk`` is stopped.

The uplink window is 1.9 ns wide at the pads: 1.0 ns on each side of a ``ul_clk`` edge, less the 50 ps of
uncertainty on each side. At the slow corner it is spent as follows, from ``make uplink-budget`` on the final layout
(run 18). Each segment is the path's delay without derates, and the 5% OCV of data and clock together is given
beside it. Setup compares data rising late with ``ul_clk`` falling early, and hold compares ``ul_clk`` rising late
with data falling early.

.. list-table:: Uplink window at the slow corner (ns)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Segment
     - Setup, data
     - Setup, clock
     - Setup, OCV
     - Hold, data
     - Hold, clock
     - Hold, OCV
   * - Board and dl_clk pad
     - 1.751
     - 1.686
     - 0.172
     - 0.810
     - 0.864
     - 0.084
   * - Link clock mux
     - 0.330
     - 0.330
     - 0.032
     - 0.255
     - 0.256
     - 0.026
   * - Shared tree
     - 0.180
     - 0.180
     - 0.018
     - 0.175
     - 0.175
     - 0.018
   * - Own branch
     - 0.291
     - 0.086
     - 0.019
     - 0.281
     - 0.087
     - 0.018
   * - DDR select S to X
     - 0.249
     - 0.272
     - 0.026
     - 0.236
     - 0.228
     - 0.023
   * - Delay cell
     - 0.000
     - 0.265
     - 0.013
     - 0.000
     - 0.238
     - 0.012
   * - Pad buffer
     - 0.142
     - 0.140
     - 0.014
     - 0.138
     - 0.146
     - 0.014
   * - Wire to the pad
     - 0.001
     - 0.001
     - 0.000
     - 0.001
     - 0.001
     - 0.000
   * - Pad into 10 pF
     - 4.144
     - 3.945
     - 0.404
     - 3.945
     - 4.145
     - 0.404
   * - Pad to port
     - 0.001
     - 0.001
     - 0.000
     - 0.001
     - 0.001
     - 0.000
   * - Setup slack, after 50 ps of uncertainty
     - 0.067
     -
     -
     -
     -
     -
   * - Hold slack, after 50 ps of uncertainty
     - 0.052
     -
     -
     -
     -
     -

The two 30 mA pads take most of the window, since their rising edge is about 0.2 ns slower than their falling edge
and 5% of their 4 ns costs 0.4 ns on each side. The rest is variation on the path that data and clock share from the
board's driver to the link clock mux and the uplink branch, which earns no reconvergence credit because the clock
is the data. The layout therefore takes ``dl_clk`` from its pad to the link clock mux without a buffer, gives the
ten DDR selects a branch of their own from the mux, and drives every uplink pad from a buffer beside its DDR cell,
as ``ul_clk``'s pad is driven. The delay cell ``u_ul_clk_delay`` and the level of the tree from which the forwarded
clock's select is taken centre the window, and the ECO on the routed layout sizes the two cells that drive
``ul_clk``.

Corners
=======

The chip is timed at three corners of the kit's libraries. The standard cells and the pads share each corner's
voltage and temperature, but the kit characterises its SRAMs at a colder fast corner than the rest.

.. list-table:: Corners as built
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Standard cells
     - Pads (core, I/O supply)
     - SRAMs
   * - Slow
     - 1.08 V, 125 C
     - 1.08 V, 3.0 V, 125 C
     - 1.08 V, 125 C
   * - Typical
     - 1.20 V, 25 C
     - 1.20 V, 3.3 V, 25 C
     - 1.20 V, 25 C
   * - Fast
     - 1.32 V, -40 C
     - 1.32 V, 3.6 V, -40 C
     - 1.32 V, -55 C

Wires take the kit's one extraction model with its capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one. The targets ask for setup at the slow corner and hold at the slow and fast ones, and sign-off judges both at all three.

At the fast corner the SRAMs are 15 C colder than the cells around them, so their clock-to-output is a little
shorter than it would be at -40 C. Hold out of the SRAMs, from read data to the read registers, is therefore judged
against a faster macro than the chip would hold at -40 C, which errs on the safe side. Hold into the SRAMs, from the
address, data and enable registers to the macro pins, is judged against the macro's own hold requirement at
-55 C, and the kit gives none at -40 C to compare. The worst hold slack at the macro input pins at the fast corner
(+0.109 ns in run 18) covers a change of that requirement of several percent, and read data leaves each macro at least
1.453 ns ahead of its register's hold limit.

Power
=====

The core ring is fed from the 6 VDD and 6 VSS pads, and the grid uses Metal5 (horizontal), TopMetal1 (vertical) and
TopMetal2 (horizontal) above the standard-cell rails. The macros' vertical Metal4 supply pins cross the Metal5
straps, which is why the macros are never rotated. Over the keep-out only the TopMetal1 and TopMetal2 straps pass.
Static IR drop must stay within 2% on each rail (24 mV of the 1.2 V supply on VDD and on VSS), with the pads as the
only sources and the activity of the bench run ``workload``. The design is flat, so the whole 2% belongs to this one
level. The plan review estimated a drop of a few mV. The kit's seal ring and fill are added to the GDS. The kit's no-fill markers
(datatype 23 of Activ, GatPoly and Metal1 to Metal5) are drawn over the keep-out first, so that no fill lands there
below TopMetal1. The kit's filler script fills Metal1, TopMetal1 and TopMetal2. On this die its Activ and GatPoly
step takes over 30 minutes and 17 GB and, kept off the pad ring and the SRAMs, leaves GatPoly at 14.04% against
the 15% minimum, and its Metal2 to Metal5 fill leaves 800 um windows west of the SRAMs under 25%. Those six layers
therefore take the project's own tiles (``flow/fill.py``), laid after the kit's fill of them is removed, and every
density rule passes (runs 17 and 18).

In release 1.0 the kit's Metal1 fill put about 40,000 tiles inside the pad cells, corners, pad fillers and bond pads
and 217 inside the SRAMs, and its TopMetal1 and TopMetal2 fill covered the SRAMs. LVS reads those cells as black
boxes, so a short there would not show. Release 1.1 therefore draws the kit's no-fill markers over the outline of
every SRAM, pad cell, corner, pad filler and bond pad as well, on Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2, and the GDS check fails on any fill shape inside those outlines. GatPoly takes no such marker, because the
kit's rule GFil.i allows no GatPoly no-fill marker wider than 400 um, and the pad ring's outline spans the die and
the SRAMs are 403 and 417 um wide. GatPoly fill stays out of them all the same, since the project's tiles keep at
least 1.4 um from every cell outline and the kit's Activ and GatPoly step is not run. Metal1 falls from 42.07% to
36.48% of the die, against its 35% minimum, TopMetal1 to 42.72% and TopMetal2 to 35.18%, and every density rule
still passes (run 19).

Verification
============

The chip testbench (``tb/tdc_chip_bench.sv``) is written from this specification and the interface document, and
checks the chip at its pins against the reference model (``model/tdc_reference_pkg.sv``). It has twelve runs, each
named by its ``+test`` plusarg, and takes the core period from ``+period_ns``, so the same runs serve both grades.
The delay lines are modelled by ``tb/line_cells.v`` at the tap delays of the fast or slow corner, or at the
shortest legal line.

The host's forwarded clock is asynchronous to the core. The testbench therefore runs ``dl_clk`` 100 to 500 ppm
above or below 50 MHz, with the offset drawn for each run from its seed and test name on a generator of its own, so
that the phase of the link against the core walks as that of two oscillators does. A board may also derive both
clocks from one reference, so the ``uplink`` run and one abort series of the ``control`` run use exactly 50 MHz.
Each run prints its offset, and ``+link_ppm=N`` sets it.

A command's latency from the downlink pins to the core is fixed once the phase of its launch in the core cycle is
fixed. The write pointer of the downlink ``cdc_fifo`` changes on a fixed ``link_clk`` rising edge after the
``dl_clk`` rising edge that launches the packet's first nibble (the ninth for a register write), and everything
after the pointer's two-flop synchronizer runs on ``core_clk``. The number of core cycles from the launch to the
command's effect therefore changes only where a ``core_clk`` rising edge passes the launch edge or the pointer's
edge. The testbench places shot edges one cycle before, in and one cycle after the cycle in which CONTROL.frame_abort
takes effect on this basis:

* a calibration abort is launched on the ``dl_clk`` rising edge, among the next 64, that lies furthest from a
  ``core_clk`` rising edge and at least 2 ns from it, and its latency and phase are recorded;
* every later abort of the series is launched on the first of the next 2,500 rising edges whose phase lies within
  20 ps of the recorded one, so that its pointer edge lies within 20 ps of the calibration's and its latency is the
  same.

The latency can move by one cycle only when the pointer's edge lies within 20 ps of a ``core_clk`` rising edge. At
both grades this cannot happen. The ninth link edge lies 180 ns after the launch, which is exactly 24 core cycles at
7.5 ns and 21 cycles plus 1.29 ns at 8.51 ns, and an offset of up to 1000 ppm moves it by at most 0.18 ns, so it
stays at least 0.5 ns from a core edge. An offset near a ratio of small numbers leaves the link edges on a few
phases that drift too slowly for the search, so an offset whose edges leave a gap wider than 36 ps in the core cycle
over 2,500 link cycles is drawn again. The 2.0 testbench instead waited for a launch within 50 ps of the middle of a
core cycle, which the link edges at exactly 20 ns never reach at 7.5 ns.

A front is first seen at the highest code that the period allows when it entered the line less than one tap before
the previous sampling edge. A front passes node *k* at (*k*\ +1) tap delays after it enters, so a front first seen
at an edge is younger than one period plus one tap there, and its code is at most (period - 1 ps) / tap, rounded
down. On the shortest legal line (taps of 140 ps for both transitions, 8.96 ns, the first whole picosecond at or
above 8.95 ns) that is code 60 at 8.51 ns, from fronts 8,540 to 8,649 ps old, and code 53 at 7.5 ns, from fronts
7,560 to 7,639 ps old. The exact tap of 139.84 ps gives the same codes. A front entering after the previous edge is
first seen at code 59 or 52 at most. At the fast corner's 167 ps taps the highest codes are 50 and 44. The run
``line_fast`` drives leads and trails first seen at the highest code, at the code below and at the age that the
previous edge already sees at code 0, calibrates every line from them, and checks every built table entry and one
frame's histogram against the model.

Release 1.1
===========

Release 1.1 fixes one fault of release 1.0 by a functional ECO on its signed-off routed layout. In 1.0 a
``shot_sync`` edge synchronized in the cycle in which CONTROL.frame_abort takes effect still fires, because ``fire``
loads ``window_remaining`` ahead of ``frame_stop``. The shot is counted in the aborted frame, and its window stays
loaded for RANGE_CYCLES, so the next frame's first shot can be ignored. In 1.1 the edge detector drops an edge in the
abort's cycle (``shot_rise`` also needs ``frame_abort`` low). Such an edge is then ignored without a count, as an
edge outside the shots phase is, and the Wisenta-TDC interface gives the outcome of each release. In 1.1 the change
was a patch applied to a copy of the RTL and bench, so that the tree still rebuilt the 1.0 layout. Since release 2.0
the fix is part of ``rtl/`` and the bench, and the ECO's patch, stage script and sign-off configuration are kept at
the 1.1 commit (6e00988), which rebuilds both 1.0 and 1.1.

The ECO's own targets follow from the 1.0 netlist. There the synchronizer's output drives one logic gate, the edge
detector that also reads ``shot_previous``, and two register pins (``shot_previous`` and a scan input). The change
needs one two-input gate, the synchronized shot and not the abort (``sg13g2_nor2b_1``), in front of that gate.

.. list-table:: ECO targets
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Target
     - Derivation
   * - cells_added
     - at most 1
     - The one gate. It goes into filler sites, and the fillers that fill the rest of those sites are not
       counted.
   * - cells_moved
     - 0
     - No placed cell moves, since the gate takes free sites.
   * - nets_rerouted
     - at most 3
     - The shot net loses the edge detector and gains the gate, the abort net gains the gate, and the gate's output
       is a new net. The gate takes the nearest filler sites that no other net's Metal1 or Metal2 wire crosses, so
       that no other net has to move.

The synthesis of the patched copy differs from that of 1.0 in the fan-in of 63 registers. 57 of them gain
``u_registers.frame_abort`` as a source and nothing else: the shot, stamp, laser and ignored-shot counters that
``shot_rise`` feeds. ``window_remaining`` already read the abort. The other 6 are restructured by synthesis alone,
and the sign-off's equivalence of the ECO's netlist, which is the 1.0 netlist with the one gate, against the new
synthesis shows that their function is unchanged. The ECO stage refuses to run unless every register that the
difference lists is reached from the new gate. The gate adds one cell delay on the paths from the abort register
and the synchronizer to those counters, which have several nanoseconds to spare at the slow corner.

Release 2.0
===========

Release 2.0 adds a 133.33 MHz grade on a new base layout that carries spare cells. The kit's slow Liberty gives the
SRAMs a clock-to-output of 6.25 to 6.36 ns, so with a register right at the read data they bound the period near
7 ns. A 7.5 ns period raises each channel's pulse rate from 14.7 to 16.7 million a second at one pulse in 8 cycles,
with the same pads, outline, function and register interface. The layout is built and repaired against the
7.5 ns constraints (``constraints/func.sdc``) and signed off twice: at 7.5 ns (``signoff/tdc_chip_133.toml``) and at
8.51 ns (``signoff/tdc_chip.toml``, with ``constraints/func_117.sdc``, which ``make`` derives from the first by its
period and output delay alone). A part of either grade is the same die.

A trial at 7.5 ns with the flow of release 1.1, scan, clock gates, OCV and uncertainty included, met every path
group at placement and after routing (run 20). Synthesis at 7.5 ns rebuilt the walk correction's multiply, the worst
path at 8.51 ns, so that its paths left the worst list, and the SRAM read data keeps its register beside the pins and
a clock that reaches each SRAM at least 0.41 ns ahead of its read register at the slow corner. No RTL or floorplan
change was therefore made for the grade. Throughput, burst drain, FIFO depth and every latency in cycles are as in
1.1, and a latency in nanoseconds shrinks with the period. PERIOD_PS still resets to the 117.5 MHz grade's 8511 ps,
so a 133.33 MHz part must have 7500 written to it before a frame.

Each delay line must still span 8.95 ns at the fast corner, since the die also runs at 8.51 ns. At 7.5 ns a line
spans about 1.4 periods at the fast corner and 3.3 at the slow one, so a front is seen by one or two samples fast and
by three or four slow, and codes above about 44 (fast) get no counts.

The spare cells (Floorplan, Spare cells) add 48 flops to the core tree and 576 cells to the layout. Signed off at
both grades they leave every group met, with the worst register path at +0.479 ns at 7.5 ns (run 21).

Each density rule passes with the margin given in run 21. GatPoly is within one point of its 15% minimum (15.63%),
because the rows are full of cells and filler cells that carry no poly, and the project's GatPoly tiles fit only
where no cell lies. Decap cells in the rows' empty sites, inserted before detailed routing, would raise it.

Release 2.0.1
=============

Release 2.0.1 (commit b90067f) signs off the 133.33 MHz grade on the layout of release 2.0, which it keeps unchanged: the RTL,
constraints, flow and layout scripts are those of 2.0, and ``make check-layout`` holds the synthesized netlist, the
final netlist, DEF and SPEF and both GDS files to the sums that commit bba62cd builds (``flow/layout_2_0.sha256``,
with each GDS summed with its header dates set to zero, since the writer stamps them). Only the testbench changed.
Its link clock now runs asynchronous to the core, and the abort-latency calibration holds at any phase relation
(Verification), so the control run, and the coverage, mutant and gate-level runs that need it, pass at 7.5 ns as
at 8.51 ns. The run ``line_fast`` drives fronts first seen at the highest code of each period, 60 at 8.51 ns and
53 at 7.5 ns, and the RTL reports the model's codes and table entries for them. Both grades' sign-off plant the
bench faults (a clock gate whose test enable is tied off, and the shot-at-abort fault of 1.0), and the control run
catches the second in both of its abort series at both periods.

Release 2.1
===========

Release 2.1 fixes four faults of the register interface that every part up to release 2.0.1 carries, as a
metal-only ECO on the 384 spare cells of the 2.0 layout. Every cell, its place and the base-layer fill stay as
they are. The Wisenta-TDC interface gives each fault's outcome in both releases and the way round it on an earlier
part.

* A table read refused during a frame or a calibration answered with status 1 but did not set
  FLAGS.table_refused, whose set term decoded table writes only. The term is now (table write | table read) &
  locked.
* STATUS bit 1 took ``running``, so it read 0 while ``frame_done`` was high. It now takes ``running | readout``,
  which is frame_active.
* A refused frame or calibration start sets ``start_refused`` in the cycle after the control pulse, and the flag
  register one cycle later, 3 core cycles after the command is taken. Commands that wait in the downlink FIFO are
  taken every 2 cycles, so a FLAGS read queued right behind the refused command missed it. The same held for
  ``calibration_aborted``. The FLAGS read now returns ``flags | flag_set``, the flags with the events of the read's
  own cycle, so a flag set 2 cycles after its command is seen. The refusals of register and table accesses come
  from the command itself, which a read is not, so only bits 0, 3 and 4 change.
* ID reads 0x54444302, so that a host can tell a 2.1 part from a 2.0 part.

Two cases that the interface left open are settled without a change to the RTL. STATUS.calibrating is set from
the accepted start until the bank sweep that ends the calibration begins; during that sweep STATUS shows clearing
alone, and acquisition writes and table accesses are accepted, as they are in the sweep after reset. A
CONTROL.frame_abort that takes effect in the last open cycle of the frame's last shot window ends the frame as
aborted, and one in the next cycle, in which the frame completes, is ignored.

At commit 25c798b the RTL, model and testbench changes are one patch, ``eco/interface_faults.patch``, which ``make`` applies to a copy
of ``rtl/``, ``model/`` and ``tb/`` under ``build/eco/src``. The tree itself still builds the 2.0 layout, equal to
its sums. The copy is synthesized with the same script, and ``flow/eco_diff.py`` compares the two syntheses by
simulation on random register and input values and on values that walk the register address through every value
with a register read and a table read. Only the next state of five registers differs: ``flags[2]`` and
``readback_data`` bits 0, 1, 3 and 4.

The ECO stage, ``flow/eco_interface.tcl``, starts from the routed 2.0 database. It finds the nets of the fix in
the 2.0 netlist by the same simulation: the STATUS, FLAGS and ID selects of the read multiplexer, the existing
``running | readout`` decode of the correction pipeline's table owner, and the table write and read decodes. It then
takes the nearest free spares of the register, acquisition and calibration regions, moves their inputs from their
tie cells to the fix's nets, connects their outputs and disconnects what they replace. The used spares stay
dont_touch.

.. list-table:: Changes of the ECO
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Cells
     - Change
   * - FLAGS.table_refused
     - a spare NAND2
     - NAND2 of the complements of the write and read decodes, that is write | read, into the refusal term in place
       of the write decode
   * - STATUS.frame_active
     - none
     - the STATUS term of read bit 1 moves from ``running`` to the existing ``running | readout``
   * - FLAGS read, bits 0, 3 and 4
     - three spare MUX2
     - each MUX2 selects its event, and its selected input is the event itself, so it gives flag | event, which
       replaces the flag in the FLAGS term of its read bit
   * - ID 0x54444302
     - a spare A21OI
     - the A21OI takes the ID select beside the LINK_ERRORS term of read bit 1 and replaces that term's NAND2,
       which keeps its inputs and drives nothing; the ID select of read bit 0 is tied low

Each net whose connections change is routed again, whole, and every other net's wires are held in place while the
router works, so that no neighbour moves.

.. list-table:: ECO targets
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Target
     - Derivation
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
     - The fix uses spares and metal alone.
   * - nets_rerouted
     - at most 26
     - STATUS: ``running`` and ``running | readout`` (2). FLAGS: for each of three bits the flag, the event and the
       MUX2's output, and the two tie nets of each MUX2 (15). Table refusal: the two decodes that the NAND2 reads,
       the write decode that the term leaves, its output and its tie net (5). ID: the LINK_ERRORS term's net,
       which the A21OI now drives, its two inputs and the ID select, whose load on read bit 0 moves to the A21OI's
       tie net, already counted (4).

Metal1 to Metal5 and Via1 to Via4 change, because the router replaces a net's wire whole and 6 of the 26 nets ran
on Metal4 or Metal5 in release 2.0, so removing their old wires alone changes those layers. The project's metal
tiles on Metal2 to Metal5 are drawn again around the new wires. Every other layer of the GDS is unchanged:
Activ, GatPoly and Cont with their fill, the kit's Metal1 fill, and TopVia1, TopMetal1, TopVia2 and TopMetal2,
which carry the upper grid and no signal. ``make eco-target-checks`` compares the two GDS files layer by layer.

The changed gates sit on register read and flag paths with several nanoseconds of slack. At 7.5 ns and the slow
corner the worst path through them keeps 2.11 ns of setup slack, against 1.98 ns through the same pins in release
2.0 (run 26), and no path group's worst slack moves by more than 0.01 ns.

The ECO build and its checks are kept at commit 25c798b. Release 3.0 folds the patch into the sources themselves.

Release 3.0
===========

Release 3.0 builds a new base layout from sources that hold release 2.1's function, on two dies: the chip's own
die at the outline frozen at RTL freeze (levels ``tdc_chip`` and ``tdc_chip_133``), and a compact die for a
lower-cost part (``tdc_chip_compact`` and ``tdc_chip_compact_133``) with the same function, pads, pin numbers,
package and targets. One RTL and one flow build both; ``make DIE=compact`` selects the compact outline and macro
plan, which are the only differences. Each die is signed off at both grades. The base adds decap cells, spares at
about 1% of every unit region, and a revision byte that a metal change can step.

Compact die
-----------

The compact outline is derived as the frozen one is (Floorplan), from the cell area frozen at RTL freeze, at a
higher utilization of the core left after the SRAMs, their halos and the keep-out. The SRAMs do not shrink, so the
macro plan changes with the outline. Trials at 60%, 65% and 70% went to global route, each with the plan that the
same script derives for its core, and 65% and 70% went on through detailed routing (run 28). At 70% every group met
at global route, but after routing the recovery of the core reset at 7.5 ns missed by 0.04 to 0.62 ns in five runs,
one with a buffer tree in place of the reset's repair chains and one with the reset synchronizer at the centre of
its registers, and global routing left the most edges over
their adjusted capacity. At 65% every group met after routing with no router violation. The kept outline is 65%.

.. list-table:: Compact outline at 65%
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Standard cells at synthesis, 706,907 um2 at 65%
     - 1,087,549 um2
   * - 11 SRAMs with 10 um halos
     - 979,775 um2
   * - Keep-out, 300 x 300 um
     - 90,000 um2
   * - Core, 2,157,324 um2, rounded up to 389 rows of 3.78 um
     - 1,470.42 um square
   * - Pad ring and gap, each side, as on the frozen die
     - 350 um
   * - Die, the core rounded up to a whole micron plus two ring margins
     - 2,171 um square, 4,713,241 um2

The locked bound of the compact levels, 4,844,401 um2, is the 60% outline (397 rows, a 2,201 um die). The compact
configurations add the kept outline's area, 4,713,241 um2, as a tighter ``die_area_um2`` goal, so that a later
outline change fails sign-off.

The compact plan keeps every SRAM where the data flow puts it on the frozen die, unrotated: the lead and trail tables
at the north edge east of the front-end band, the walk table below them across the read channel, and the eight banks
in two columns of four in facing pairs at the east side. The walk table's back and the top bank's back, and the
backs of the two bank pairs, sit one halo pair (20 um) apart, since those edges carry no pins. What is left of the
core's height is shared equally by the read channel and the two channels between facing banks, each rounded down to
whole rows: 68.04 um at 65%, against 60 and 70 um on the frozen die. The bank columns keep 40 um between them, since at
21 um the bank channels' wires went over Metal2's capacity where they cross the gap, and they may reach 20 um into
the front-end band, whose delay lines end 382 um from the core's west edge. With 30 um between backs, the read
channel fell to 53 um at 70%, and global routing went over capacity at the walk table's west end, where the
lead table's wires pass.

The pad ring is placed by the same script on the smaller ring: 95.7 um pitch on the west, south and north sides and
91.9 um on the east side, where the pitch is cut so that no signal pad faces the keep-out. Pin numbers, sides and
bond order are those of the frozen die. The bond pads move, and the integration notes give their centres.

Revision bits
-------------

The low byte of the ID register comes from eight kit tie cells, ``u_revision_tie_0`` to ``u_revision_tie_7`` in the
register file, instantiated by name with ``dont_touch``, and ID reads 0x54444303 (0x54444302 before release 3.2). Beside each stands a tie cell of
the other polarity, ``u_revision_spare_<bit>``, whose output drives nothing. The change stays inside the ID's own
read term. There is no model of the cells in the sources: sign-off models kit cells in RTL from their Liberty.

Before legalization the flow fixes the gate that each bit drives on its nearest legal site, the bit's tie cell in the
row above with its output pin over the gate's input pin, and the spare in the row above that, over the same pin.
While the chip is routed, a Metal3 routing blockage covers each bit's three cells and 2 um around them, so the router joins the tie cell
to its gate with Metal1, Via1 and Metal2. A revision step routes the gate's pin to the spare instead, on the same
layers. Other nets' Metal2 wires can pass over the spare's pin, since nothing reserves that track, so a step may
also move a few of them on Metal1 and Metal2. ``make check-revision`` holds the 16 named cells, one load on each bit's pair, the pairs'
places and the revision nets' layers in each die's final netlist and DEF.

``make revision-trial`` steps the revision to 0x07 on the routed compact die. It moves bit 2's load to its spare
and routes the two nets again under the same blockage with every other wire held. Where the router leaves markers,
it frees the nets that the markers name and routes again, for up to three rounds. The result is taken through the
final stages and the GDS. Its GDS layer check allows Metal1, Via1 and Metal2 alone and refuses a planted trial that
also changes Metal3, and its routed netlist is proven equal to the RTL with the revision byte at 0x07. The trial is
not a release and has no sign-off.

Decap cells and density
-----------------------

Before detailed routing, the kit's decap cells fill every gap of four sites or more in the rows, widest first, and
filler cells the narrower gaps. Placed after routing, decap cells broke the kit's Metal1 spacing rule. The frozen
die holds 42,077 decap cells (503,353 um2) and the compact die 21,310 (248,794 um2), in run 29.

Decap cells carry little poly, and the rows leave no room for fill, so GatPoly gained only 0.4 points from them and
stood 1.04 points above its 15% minimum on the frozen die and under it on the compact die, whose die has less free
area for fill. The project's fill draws each Activ tile under a GatPoly square that overlaps it by 0.4 um, where two
bars crossed it before, which nearly doubles the poly over each tile. Metal2 and Metal4 fill keep the kit's
0.42 um from drawn metal and between tiles, with 1 um tiles, since one 800 um window over each die's front-end
band held 24.7% of Metal2 (compact die) and 24.9% of Metal4 (frozen die), under the kit's 25% local minimum.

.. list-table:: Density in run 29, with the kit's limits
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Limits
     - Frozen die
     - Compact die
   * - Activ
     - 35 to 55%
     - 39.45%
     - 39.00%
   * - GatPoly
     - at least 15%
     - 20.01%
     - 18.76%
   * - Metal1
     - 35 to 60%
     - 39.84%
     - 38.99%
   * - Metal2
     - 35 to 60%
     - 37.39%
     - 36.23%
   * - Metal3
     - 35 to 60%
     - 54.97%
     - 54.72%
   * - Metal4
     - 35 to 60%
     - 59.24%
     - 58.27%
   * - Metal5
     - 35 to 60%
     - 50.20%
     - 50.90%
   * - TopMetal1
     - 25 to 70%
     - 42.72%
     - 42.61%
   * - TopMetal2
     - 25 to 70%
     - 35.18%
     - 35.01%

GatPoly stands 5.01 and 3.76 points above its minimum and Metal1 4.84 and 3.99 points. Metal4 stands 0.76 points
below its 60% maximum on the frozen die, since its 1 um tiles fill the gaps between the Metal4 routes everywhere,
and Metal2 1.23 points above its minimum on the compact die.

Spares
------

Data-path units now get a group of four spares for every 400 of their cells and control units one for every 150,
both rounded up, so that every unit region holds 1% of its cells or more in spares. Each die carries 504 spare
cells and 252 tie cells for them. ``make check-spares`` fails a region under 0.75 spares per 100 cells, which
legalization can leave where it moves a spare out of a small region. With the groups rounded to the nearest whole,
two front-end regions held 0.68 per 100 cells.

Closure
-------

Two changes to the clock adjustments came from the new base. The SRAM clock pins that move up the tree now hang on
the first net above with room when the net three levels up is full, and the driver of a net that takes on a moved pin
or an early buffer is sized up one step. Without the first, two banks were clocked 0.4 ns after their read
registers; without the second, a drive-4 buffer at the fourth level of the tree, given two SRAM buffers, left a
bank's registers 0.3 ns behind the rest, and the slow corner's skew at 0.63 ns.

The core reset reaches about 6,900 register pins through buffer chains that design repair builds for the fanout, and
its recovery check at 7.5 ns is the last to close. After the first global placement the flow moves the reset
synchronizer and its test-mode bypass to the centre of the registers that it clears, so that the chains start from
the middle of the die. Left where the placer put them, east of the core's centre, the chains to the farthest delay
lines took over 5 ns on the frozen die and recovery missed by 0.18 ns.

Release 3.1
===========

Release 3.1 keeps the function, pads, package and targets of release 3.0 and changes the layout of both dies. The
core and link resets get a distribution designed from their loads in place of the buffer chains that design repair
built, and the compact die moves from 65% to 70% utilization, 2,144 um square. One RTL and one flow still build both
dies. The RTL does not change.

Reset distribution
------------------

The core reset leaves ``u_core_reset`` through its test-mode bypass (``u_bypass``, a kit mux) and clears every
register of the core domain. It has 6,892 loads: 6,854 reset pins and 38 logic inputs that use the reset as data,
20 of them through an inverter.

.. list-table:: Core reset loads by unit and region
   :header-rows: 1
   :widths: 30 10 16 14 30

   * - Unit
     - Copies
     - Reset pins a copy
     - Reset pins
     - Region
   * - ``tdc_line`` (64 sample, 64 resample and 7 decode flops)
     - 16
     - 135
     - 2,160
     - Front-end band, west
   * - ``channel_frontend``
     - 8
     - 126
     - 1,008
     - Front-end band, west
   * - ``event_fifo``
     - 8
     - 98
     - 784
     - Front-end band, west
   * - ``correction_pipeline``
     - 1
     - 778
     - 778
     - Centre
   * - ``histogram_bank``
     - 8
     - 83
     - 664
     - Bank channels, east
   * - ``calibration_engine``
     - 1
     - 467
     - 467
     - Centre
   * - ``acquisition_control``
     - 1
     - 343
     - 343
     - Centre and south-west
   * - ``register_file``
     - 1
     - 315
     - 315
     - Centre
   * - ``link_rx``
     - 1
     - 176
     - 176
     - North, between the tables and the keep-out
   * - ``link_tx``
     - 1
     - 112
     - 112
     - East strip
   * - ``event_arbiter``
     - 1
     - 45
     - 45
     - Centre
   * - ``tdc_core``
     - 1
     - 2
     - 2
     - Centre

The front-end band holds 3,952 of the pins (58%), the centre 1,950, the bank channels 664 and the link units 288.
Left to design repair, the net got chains of up to 32 buffers (1,632 buffers on the compact die of release 3.0), and
the farthest delay lines saw the reset 4.9 ns after the bypass at the slow corner (run 33).

The kit's Liberty limits a net to a fanout of 8, so the tree has ceil(log8 6,892) = 5 levels: 859 leaf buffers for
the 6,872 loads of one phase, then 108, 14 and 2, and one buffer beside the synchronizer. The 20 inverted loads hang
on their own tree of 4 buffers behind one ``sg13g2_inv_4``. ``flow/reset_tree.tcl`` builds it after global
placement, before design repair. It takes the loads off the buffers that synthesis put on the net and cuts them into
groups of eight by recursive bisection across the longer side of each group, so that each group lies together and
each cut leaves a multiple of eight on one side. A buffer at the centre of each group drives it, and the buffers are
grouped the same way, level by level. The drive follows the half perimeter of the group: ``sg13g2_buf_2`` under
60 um, ``buf_4`` under 200 um, ``buf_8`` under 500 um and ``buf_16`` above, which gives leaves of drive 2 or 4, a
second level of drive 4 or 8 and the upper levels drive 16. The tree's cells and nets are marked ``dont_touch``, so
repair, timing repair and the ECO stage neither size, remove nor buffer them. ``checks/reset_tree.tcl`` traces the
net on the placed layout in CI and on the final layout in the target checks, and fails on any buffer that is not the
tree's own, on a tree net with more than eight loads or without ``dont_touch``, and on a tree cell left off the net.
A planted buffer on one leaf must fail it.

The synchronizer and its bypass move to the centre of the net's own loads before the tree is built. Release 3.0
took the centre of every register with a reset pin, which counts the spare flops, whose reset is tied, and so pulled
the source away from the loads.

Recovery is checked at 7.5 ns at the slow corner with 5% OCV and 0.25 ns of setup uncertainty. The budget from the
synchronizer's clock edge is one period less the uncertainty, the flop's recovery time (0.06 to 0.4 ns at the
tree's slews), the clock skew between the synchronizer and the farthest register (0.6 ns at most) and the derate on
about 5 ns of clock and data path (0.25 ns), which leaves about 6 ns for the synchronizer's clock-to-output, the
bypass and the tree. Five levels at no more than 0.35 ns each use under 2 ns of it. Removal is checked at the fast
corner with 0.05 ns of hold uncertainty; the tree's shortest branch and the synchronizer's clock-to-output must
outlast the flop's removal time and the skew, which the tree as built does by 0.54 ns or more.

.. list-table:: Core reset at 7.5 ns, from ``make reset-report`` on each final layout of run 33
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen die
     - Compact die
   * - Cells and levels
     - 989 in 5 levels
     - 989 in 5 levels
   * - Latency from the bypass, slow
     - 0.90 to 1.31 ns
     - 0.93 to 1.43 ns
   * - Recovery slack, slow, worst
     - +4.95 ns
     - +4.92 ns
   * - Latency from the bypass, fast
     - 0.36 to 0.55 ns
     - 0.37 to 0.58 ns
   * - Removal slack, fast, worst
     - +0.54 ns
     - +0.57 ns
   * - Routed wire of the tree
     - 128 mm
     - 122 mm

No reset pin is tied off. The tree leaves nearly 5 ns of recovery slack, so tying off the 2,048 sample and
resample flops of the lines, which every cycle writes, would gain no timing, and it would change the cycle in which
a front that is in a line when reset ends is reported.

The link reset's 394 loads lie in ``link_rx`` and ``link_tx``. Repair had given them chains of up to 28 buffers at
20 ns; the same script builds a tree of 58 cells in 3 levels from ``u_link_reset``, which moves to the centre of
those loads.

Compact die at 70%
------------------

.. list-table:: Compact outline at 70%
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Standard cells at synthesis, 706,907 um2 at 70%
     - 1,009,867 um2
   * - 11 SRAMs with 10 um halos
     - 979,775 um2
   * - Keep-out, 300 x 300 um
     - 90,000 um2
   * - Core, 2,079,642 um2, rounded up to 382 rows of 3.78 um
     - 1,443.96 um square
   * - Pad ring and gap, each side, as on the frozen die
     - 350 um
   * - Die, the core rounded up to a whole micron plus two ring margins
     - 2,144 um square, 4,596,736 um2

The lock bounds the compact levels' die area at 4,596,736 um2, this outline, and the compact configurations hold the
same figure as their goal. The floorplan lays 381 rows in the core, 1,440.18 um, which leaves each of the three
channels 15 rows, 56.70 um, by the rule of Release 3.0 (Compact die). The bank columns sit 80 um from the core's east
edge, where the frozen die has 50 um, so that the west column starts 518.7 um from the core's west edge, 45 um into
the front-end band, whose delay lines end at 382 um. With 50 um the two 800 um windows over the band and the west
bank column held 24.7% and 24.8% of Metal2, under the kit's 25% local minimum, because the band's short routes leave
little room for fill while the SRAMs carry more metal. With 80 um they hold 25.9% and 26.3% (run 33).

The densest outline that this macro plan allows follows from the SRAMs, which do not shrink. Across, the core needs
the 515 um that the plan leaves the front-end band, two bank columns of 402.61 um, the 40 um between them and the
80 um uplink strip: 1,440.22 um. Up, the rows must hold the 30.24 um capture strip, the tables (191.34 um), the walk
table (118.78 um), four banks (879.08 um), the two 20 um gaps between pinless backs and three channels at least as
wide as those that routed at 70% (56.70 um), 1,429.44 um. That takes 379 rows, and the floorplan lays one row fewer
than the core's side, so the side must be at least 380 rows.

.. list-table:: Densest outlines of the compact macro plan
   :header-rows: 1
   :widths: 16 14 16 18 18 18

   * - Utilization
     - Core rows
     - Core side (um)
     - Channels (um)
     - Across (um, 1,440.22 needed)
     - Fits
   * - 70%
     - 382
     - 1,443.96
     - 56.70
     - 1,443.96
     - yes
   * - 71%
     - 381
     - 1,440.18
     - 56.70
     - 1,440.18
     - no, 0.04 um short across
   * - 72%
     - 379
     - 1,432.62
     - 52.92
     - 1,432.62
     - no
   * - 73%
     - 378
     - 1,428.84
     - 52.92
     - 1,428.84
     - no

The height alone stops the plan short of 72%, whatever the band: at 379 rows the channels fall to 14 rows,
52.92 um. A band sized from its own cells could give back the 4 um that 71% misses across, but not the rows, so no
redesigned plan reaches 73%, and 70% is kept.

In run 33 the pad ring on the 2,144 um die has a pitch of 94.0 um on the west, south and north sides and 89.7 um on
the east side, where the pitch is cut so that the last signal pad (pin 45, ``ul_data[7]``, centred 1,442 um from the die's
south edge) ends 9.7 um south of the keep-out. On the north side the first signal pad (pin 53) ends 52.8 um west of
it. The pad cells are 80 um wide. Pin numbers, sides and bond order are unchanged, and the integration notes give the bond pad
centres.

Density
-------

The frozen die's Metal4 stood 0.76 points under its 60% maximum in release 3.0, since its 1 um tiles fill the gaps
between routes everywhere. The 5 um tiles now keep 0.8 um between them, where the open areas take them, and the
front-end band keeps the small tiles that hold its window over 25%. Metal2 adds 1 x 3 um and 1 x 2 um tiles along
its vertical routes.

The compact die's Metal2 stays under 2 points above its 35% minimum. The twelve hard cells (the SRAMs and the pads)
cover about half of the die and take no fill, the keep-out takes none, and in the front-end band the 0.42 um that
fill must keep from drawn Metal2 leaves few gaps wide enough for a 1 um tile. Run 33 gives each layer's figure.

ECO on the routed layout
------------------------

At 70% the compact die leaves little room to repair, and routing moves a few paths and pins past what repair saw on
global routes. The ECO stage on the routed layout, after the uplink window's sizes, now does two more things on the
extracted parasitics, each only where it finds a fault, so that the frozen die passes through it unchanged.

* Setup: at the slow corner it takes the worst register path under 0.05 ns, tries each driver on it one size up and
  keeps the size that gains the path the most without costing hold, until every register path has the margin or no
  size gains. Routing had left drive-1 gates on long wires: a ``nand2_1`` in the histogram increment of bank 0 and
  an ``xnor2_1`` in the downlink's overflow count drove 0.11 to 0.14 pF, and their paths missed by up to 0.29 ns.
* Limits: it times the layout with 10% more capacitance than the slow corner's and with the mode ports released
  from case analysis, and gives each net over a slew or capacitance limit a buffer that takes all its loads. The
  first sign-off at 70% found two SRAM address pins at 0.643 ns of slew against 0.595 ns, a read-data pin at
  65.0 fF against 64 fF, and the ``test_mode`` pad's core-side output at 1.23 ns against 1.2 ns. The flow's
  extraction read them a few percent lower, and ``test_mode`` is held constant by case analysis, so its 3 mm net,
  which reaches both reset bypasses, the link clock mux and the laser gates, had no slew in the flow's timing at all.

The rows are full of cells, decaps and fillers after routing, so each new buffer takes the sites of the filler and
decap cells nearest its driver, up to twice its width, and each sized-up cell those nearest it, up to twice its
growth; legalization and the router do the rest. Run 33 lists the cells.

The revision cells moved too. At 70% a fixed cell kept bit 5's tie cell 4 um off its gate's pin, so its spare no
longer stood over it and the router took the net up to Metal3. Where a tie cell or spare would stand more than a
micron off the pin, the flow now moves the gate along its row to the nearest column at which all three rows are
clear.

Port figures of the flow and the sign-off
-----------------------------------------

The flow's timing of the final layout and the sign-off's read the same layout, constraints, derates and
uncertainty, and differ in the parasitics of the 40 nets between the ports and their pad cells. The flow's
extraction loads each with its bond pad's metal, 0.39 pF (0.44 pF at the slow corner), and the sign-off leaves them
unextracted, on the pad pin's capacitance alone. On ``dl_clk`` the extra load lengthens the input segment that the
uplink data and ``ul_clk`` share, and the 5% early and late derate on that segment gets no credit for the common
path, since the clock is the data. On the frozen die of release 3.0 the port nets move the flow's uplink setup figure
by 95 ps, 83 ps of it from ``dl_clk``'s net, and the two extractions of the other nets and the two timers take back
14 ps, which leaves the 81 ps between +0.061 ns in the flow and +0.142 ns in sign-off. On ``core_clk`` it costs the laser outputs 0.5 ns, since
they are timed against an ideal clock edge. Register paths do not see it, because the common clock path cancels,
and differ only by the two extractions (+0.369 against +0.389 ns). The flow's figures are the stricter ones, and the
targets give them, with the check that measured each (run 33).

