=========================
Wisenta-TDC design review
=========================

The plan was reviewed twice before design work, against the Wisenta-TDC requirements alone, by working concrete
cases through it and recomputing its budgets. Every fault found is listed below with its failing case and the fix
that the specification now holds. Rows DR-1 to DR-15 come from the plan review and rows R2-1 to R2-6 from the second
review. Rows R3-1 to R3-5 come from the review of the 133.33 MHz grade and the spare cells of release 2.0, and rows
R4-1 to R4-6 from the review of release 2.0.1's RTL against the interface, and rows DR-20 to DR-24 from the review
of the compact die's plan and the new base of release 3.0, and rows DR-25 to DR-29 from the review of release 3.1's
plan for a designed reset distribution and a denser compact die. The last column names the bench run or the check
that shows the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - A tap of one ``sg13g2_dlygate4sd2_1`` rises in 128 to 137 ps at the fast corner under its real load of about
       8 fF, so a line is 8.2 to 8.7 ns against the 8.95 ns limit. At 8.4 ns a front in the last 0.1 ns of a cycle
       (about 1.5% of hits) is never sampled, and calibration hides the loss.
     - serious
     - A tap is ``sg13g2_dlygate4sd2_1`` followed by ``sg13g2_buf_1`` (about 167 ps fast, 390 ps slow), so a line is
       about 10.7 ns fast and 25 ns slow. Taps are sized from the timed transition at the extracted load.
     - Line-delay script on every line at the fast corner with extracted parasitics. Bench run ``line_fast``.
   * - DR-2
     - A trail line fed from the inverse of ``hit`` narrows a pulse by 13 to 35 ps a tap, so a 0.5 ns pulse is gone
       after about 39 taps (fast) or 16 (slow) and its lead has no trail. A ones-count decode also places a 3 ns pulse
       lying inside a line at tap 25 instead of 45.
     - serious
     - Both lines take ``hit`` itself. The lead decoder finds the 1-to-0 boundary and the trail decoder the 0-to-1
       boundary nearest the input, with a three-tap bubble window and no ones count.
     - Bench runs ``line_fast`` and ``line_slow``
   * - DR-3
     - ``hit`` rises at 0.5 ns, falls at 65.6 ns, rises at 68.6 ns and falls at 70.6 ns. At the slow corner the
       second trail enters while the first is still in the line. A decoder that reports only after an empty sample
       never reports it, and the second lead is paired with a later trail.
     - serious
     - The nearest front is reported when the previous sample held none or held its nearest front deeper. A trail
       is also reported when ``hit`` has fallen since the previous sample, when a lead reported in the same cycle
       lies deeper, and, as a second front, when a sample holds two trails after one with none. Fronts of one cycle
       are taken oldest first, so both returns are counted.
     - Bench runs ``line_fast`` and ``line_slow``, that sequence at both tap delays and several phases
   * - DR-4
     - After reset and a calibration with N = 12, the first frame finds 64 to 160 counts a bin in bins 0 to 127 and
       reports a false return. A frame start sent just after ``frame_done`` puts counts into bins not yet read out.
     - serious
     - The calibration engine clears each count behind its read. Frame and calibration starts are accepted only in
       the banks-clear state that reset, readout and calibration all end in, and a frame start also needs valid
       tables.
     - Bench runs ``calibration`` and ``histogram`` (first frame after calibration, bin by bin), ``control``
       (frame start during readout refused and flagged)
   * - DR-5
     - The last increments of frame 1 in bank 3 reach bin 200 (count 57), and readout clears the bank. The first
       event of frame 2 in bin 200 forwards from the stale increment and writes 58.
     - serious
     - Forwarding uses only the two increments still pending, whose valid bits advance every cycle and are cleared
       by any bank clear, readout or calibration hand-over.
     - Bench run ``histogram``
   * - DR-6
     - With ``walk_base`` at 2000 ps and ``walk_shift`` at 8, a weak return 1500 ps over threshold wraps to bin 31
       (30 if signed), so the narrowest pulses get the widest correction. Above bin 31 the fraction keeps cycling
       (17 ns gives 52 and 20 ns gives 16).
     - serious
     - A width below ``walk_base`` takes bin 0 with fraction 0, and a width beyond bin 31 takes bin 31 with fraction
       255.
     - Bench run ``correction``
   * - DR-7
     - A 16 mA pad into 10 pF rises in 4.27 ns and falls in 4.05 ns at the slow corner. Late rising data against an
       early falling ``ul_clk`` gives 0.64 ns of skew, about 0.72 ns with the DDR cells and leaves. With the link's
       0.5 ns setup uncertainty it needs 1.22 ns of the 1.0 ns window (1.09 ns fast, 1.20 ns with 30 mA pads).
     - serious
     - Data and ``ul_clk`` leave on the same ``link_clk`` edge and share the host clock's jitter, so the window is a
       skew limit judged with 50 ps on each side, and ``link_clk`` keeps 500 ps. The uplink uses 30 mA pads and DDR
       cells beside the pads on one balanced branch, and a delay cell in ``ul_clk`` centres the window.
     - Sign-off timing of the uplink ports, both corners
   * - DR-8
     - The north edge between the 560 um front-end band and the 300 um keep-out is 760 um long, and the three
       tables side by side need 890 um (950 um with halos).
     - minor
     - Lead and trail tables sit side by side at the north edge (R0, pins south) and the walk table below them (MX,
       pins north), facing one channel for the read registers.
     - Floorplan check in CI (legal macros, orientation), placed layout picture
   * - DR-9
     - ``hit[0]`` (pin 2) lies at a core height of about 1,525 um, so channel 0's slice reaches the north edge and
       the downlink planned above it had about 15 um. The downlink pads also sat above channel 0.
     - minor
     - The downlink pads moved to north pins 53 to 58, with ``link_rx`` between the tables and the keep-out and its
       capture flops at the pads. ``scan_out`` moved to the north-west, and no signal pad faces the keep-out.
     - Floorplan check in CI (pin sides, keep-out), placed layout picture
   * - DR-10
     - A pulse whose lead comes before a laser fire and whose trail comes after it gets a wrapped width, because the
       coarse counter is cleared between the two fronts.
     - minor
     - Fronts are stamped from a free-running counter. The coarse stamp is the lead stamp minus the fire stamp, and
       the width is the trail stamp minus the lead stamp.
     - Bench run ``correction``
   * - DR-11
     - A histogram frame of about 65,900 bits is longer than the period of any 16-bit CRC, so some two-bit errors
       pass unseen.
     - minor
     - Each histogram frame carries a CRC-32.
     - Bench run ``uplink``, with a corrupted frame failing the check
   * - DR-12
     - In test mode the uplink DDR cells launch on the falling edge of ``core_clk``, about 24 ns after the rising
       edge, so a 12 ns shift budget on every port fails.
     - minor
     - The shift budget binds the ``scan_*`` ports only. Other outputs carry no data in shift and are excepted with
       a written reason, and the sign-off limits match.
     - Sign-off timing in mode ``shift``
   * - DR-13
     - A dark channel or a comparator stuck high never reaches 2^N hits, so only ``rst_n`` ends the calibration.
     - minor
     - An abort command and a programmed time-out end calibration. Lines not done keep their old tables and are
       flagged.
     - Bench run ``calibration``, one channel dark
   * - DR-14
     - Unit names used clipped words (``acq_ctrl``, ``corr_pipeline``, ``cal_engine``, ``hist_bank``, ``regs``).
     - minor
     - Whole words, such as ``acquisition_control``, ``correction_pipeline``, ``calibration_engine``,
       ``histogram_bank``, ``register_file``, ``synchronizer`` and ``reset_synchronizer``.
     - None needed, a naming change
   * - DR-15
     - The front-end band is sized for a FIFO depth of 4. At depth 8 its contents exceed 52% utilization.
     - minor
     - The band and the outline are sized from the measured area once ``EVENT_FIFO_DEPTH`` is set, before the
       outline is frozen.
     - Trial synthesis cell count, placed utilization check in CI
   * - R2-1
     - A calibration that ends without draining the channels leaves events in the FIFOs and pipeline, which are then
       counted into banks that were already cleared.
     - serious
     - At every calibration end the channels stop and the FIFOs, arbiter and pipeline drain. Then bins 0 to 127 of
       every bank are cleared, and only after that is a start accepted.
     - Bench runs ``calibration`` and ``control``
   * - R2-2
     - When ``shot_sync`` stops during a frame, SHOTS_PER_FRAME is never reached and the frame never ends.
     - serious
     - CONTROL.frame_abort ends a frame. The chip drains and reads out normally with the shots taken and sets the
       aborted bit of the frame's status.
     - Bench run ``control``
   * - R2-3
     - A hit before the first shot or between shot windows gives a lead whose 16-bit difference from the fire stamp
       wraps, and it is counted as a return.
     - serious
     - A lead is accepted only inside the current shot window. Leads before the first shot and between windows are
       rejected and counted.
     - Bench runs ``calibration`` and ``control``
   * - R2-4
     - A host table read during a frame collides with the event look-ups on the single-port tables, and a host table
       access during calibration collides with the engine's writes.
     - serious
     - Host table reads during a frame and every host table access during calibration are refused and flagged. A
       refused read is answered by a readback frame with status 1.
     - Bench runs ``calibration`` and ``control``
   * - R2-5
     - After a partial calibration or preload, a frame can start with correction entries that were never written.
     - serious
     - Each line table and each channel's walk table has a valid flag, set only when all its entries have been
       written in order. A frame start needs the flags of every enabled channel.
     - Bench runs ``calibration`` and ``control``
   * - R2-6
     - Metal fill is not kept out of the process monitor's area, where no metal below TopMetal1 may lie.
     - serious
     - The keep-out stays free of fill below TopMetal1 in the final GDS, and the density rules must still pass.
     - GDS keep-out check of the final layout
   * - R3-1
     - The 1.1 fix needed the base layers: the layout had no spare cells, and the ECO passed over 34 nearer filler
       runs that other wires crossed.
     - moderate
     - 384 spare cells (inverters, buffers, NAND2, NOR2, XOR2, A21OI, MUX2 and scan flops) in every unit's region,
       denser in the control logic, inputs tied and outputs open.
     - ``make check-spares`` on the placed and final layouts, with its planted fault
   * - R3-2
     - PERIOD_PS resets to 8511. A part clocked at 7.5 ns and left at the reset value converts every coarse count at
       the wrong period, about 13% long.
     - serious
     - The interface tells you to write 7500 on a 133.33 MHz part. The reset value stays that of the 117.5 MHz
       grade, since the RTL is shared.
     - Bench runs at 7.5 ns, which write PERIOD_PS from their own period
   * - R3-3
     - At 7.5 ns the bench's abort-latency calibration finds no ``dl_clk`` edge within 50 ps of the middle of a
       core cycle, because the 20 ns link clock falls at only three phases of the 7.5 ns cycle.
     - moderate
     - Release 2.0.1: the bench's link clock runs off 50 MHz by an offset drawn for each run, and every abort of a
       series is launched at the phase that its calibration abort took as the furthest from a core edge.
     - Bench run ``control`` at both periods, at an offset and at the exact ratio, on RTL and netlists
   * - R3-4
     - Metal1 density was 1.48 points above its 35% minimum once fill kept out of the hard cells (release 1.1), and
       a layer so near its limit leaves no room for a later change.
     - minor
     - Release 2.0 gives each layer's margin and, for a layer within one point of its limit, the cause and what
       would raise it (Wisenta-TDC specification, Release 2.0).
     - GDS density check of the final layout
   * - R3-5
     - No bench run drives a front first seen at code 60, which the shortest legal line allows.
     - minor
     - Release 2.0.1: a case of fronts first seen at the highest code of each period (60 and 53) on the shortest
       legal line.
     - Bench run ``line_fast`` at both periods
   * - R4-1
     - With CHANNEL_ENABLE = 0 and SHOTS_PER_FRAME = 1, a frame started and held in its shots phase, FLAGS cleared
       and a lead entry read: the readback has status 1, and FLAGS then reads bit 2 clear. The set term of
       table_refused decodes table writes only. The same during a calibration.
     - moderate
     - Release 2.1: the term is (table write | table read) & locked, a spare NAND2 in the metal-only ECO.
     - Bench run ``control`` (refused reads in a frame and in a calibration, with no refused write before them),
       which fails on the 2.0 RTL
   * - R4-2
     - With CHANNEL_ENABLE = 0 and SHOTS_PER_FRAME = 0, a frame started and STATUS read while the histogram frame
       streams: bits 4:0 read 0x08, not 0x0A. STATUS bit 1 takes ``running``, and frame_active does not reach the
       register file.
     - moderate
     - Release 2.1: bit 1 takes ``running | readout``, by moving one pin in metal to the decode that already exists.
     - Bench run ``control`` (STATUS in the shots phase, the drain and three readouts), which fails on the 2.0 RTL
   * - R4-3
     - While ``frame_done`` is high, a register read, a frame start, a frame start and a FLAGS read sent back to
       back: the second start is refused, but the FLAGS read, taken 2 cycles later, reads bit 0 clear, because the
       refusal reaches FLAGS after 3 cycles. The same for a refused calibration start and for a calibration abort.
     - moderate
     - Release 2.1: a FLAGS read returns the flags with the events of its own cycle, three spare MUX2 in the ECO.
     - Bench run ``control`` (three queued sequences behind readouts), which fails on the 2.0 RTL
   * - R4-4
     - A host cannot tell a part with these fixes from one without, since ID is a synthesized constant.
     - minor
     - Release 2.1: ID reads 0x54444302, a spare A21OI on read bit 1 and a tie on read bit 0. A next base layout
       should take the revision from tie cells that a metal change can swap.
     - Every bench run that reads ID, which fails on the 2.0 RTL
   * - R4-5
     - The interface gave STATUS.calibrating as set until idle is entered, while the specification accepted
       accesses during the bank sweep that ends a calibration, which the lock of "during a calibration" forbids.
     - minor
     - The specification's reading holds: calibrating ends when that sweep begins, and the interface now says so.
       The RTL already behaves so.
     - Bench run ``control`` (STATUS, an acquisition write, a table read and both starts placed inside the sweep),
       which passes on the 2.0 and 2.1 RTL
   * - R4-6
     - The outcome of a CONTROL.frame_abort that takes effect as the frame's last shot window closes was not given.
     - minor
     - The interface gives it: aborted in the window's last open cycle, ignored in the next cycle, in which the
       frame completes. The RTL already behaves so.
     - Bench run ``control`` (aborts one cycle before, in and after the last open cycle), which passes on the 2.0
       and 2.1 RTL
   * - DR-20
     - The SRAMs do not shrink with the die. The 2.0 macro plan stacks the three tables and four banks in one
       column, 1,189 um of SRAM; a 1,470 um core (65%) leaves 281 um for halos and channels where the 1,557 um core
       left 368 um, and the unchanged script puts the walk table 21 um above the top bank and the bank columns 15 um
       from the front-end band. A die bound fixed at 65% before any trial could leave no passing result.
     - serious
     - The locked bound is the largest compact outline, 60%. The compact plan puts the SRAMs' pinless backs one
       halo pair apart and shares the rest of the height equally among the read channel and the two bank
       channels; 60%, 65% and 70% went to global route, the smallest that met timing after detailed routing was
       kept, and its bound is the compact configurations' goal.
     - Run 28 (global-route trials with congestion pictures and worst paths, detailed routes at 65% and 70%); the
       sign-off goal ``die_area_um2`` of both compact levels
   * - DR-21
     - Nothing held a revision change to Metal1, Via1 and Metal2: the tie cells could sit anywhere in the register
       region, signals route on Metal1 to Metal5, and a touched net is routed again whole. A layer check that only
       lists masks passes a trial that changes Metal3.
     - serious
     - Each tie cell sits in the row above the gate that it drives and its spare in the row above that, both pins
       over the gate's input pin, under a Metal3 routing blockage while the chip is routed. The trial's layer check
       allows Metal1, Via1 and Metal2 alone.
     - ``make check-revision`` on both dies (layers of the revision nets, with a planted net on Metal3);
       ``make revision-trial`` (GDS layer check, with a planted Metal3 change that must fail)
   * - DR-22
     - A tie-cell model in ``rtl/`` would be read by synthesis, clash with the kit cell or fold into a constant, and
       the named cells could vanish while equivalence still passes. The locked bench checks ID 0x54444302, so it
       cannot show the trial's 0x03.
     - serious
     - No model: the RTL instantiates the kit's cells with ``dont_touch``. An own check holds the 16 named cells in
       each die's final netlist, and the trial's routed netlist is proven equal to the RTL with revision 0x03.
     - ``make check-revision`` (with a planted netlist that lost a cell); ``make trial-equivalence``
   * - DR-23
     - Folding release 2.1's patch into ``rtl/``, ``model/`` and ``tb/`` breaks the 2.1 ECO build, which applies the
       same patch to a copy, and the check that the build equals release 2.0's layout, so CI fails at once.
     - serious
     - The same commit retired the ECO build, its two configurations and CI step, and the layout sums, with the
       reason in the README. Releases 2.0 to 2.1 rebuild at their own commits.
     - CI on that commit
   * - DR-24
     - The locked pending row ``*`` was read as listing nothing. Release 2.0's run listed five bench rows under the
       same locked row and gave SIGNOFF OPEN, so the row works. The 7.5 ns mutants stand at 26 of 30, the bar, and
       the bench cannot change in this release.
     - minor
     - No change to the row. The revision change stays inside the ID's own expression, since the mutant draw follows
       each expression's text; a new survivor is listed with its cause for the next release.
     - Sign-off mutants at both grades
   * - DR-25
     - The compact macro plan stops when the west bank column starts less than 540 um from the core's west edge, so
       the core must be at least 1,435 um wide. A 75% core (376 rows, about 1,421 um) leaves 525.6 um and an 80%
       core 502.5 um; both stop at floorplan, and their channels would be 49 and 42 um against the 56.7 um that
       routed at 70%. The pad ring never limits (east pitch about 88 um at 75% against 80 um pad cells).
     - serious
     - 70% must close. The specification derives the densest outline that the plan allows across and up, with
       channels at least as wide as at 70%, and tries a redesigned plan only if that gives 73% or denser. It gives
       70%: 71% is 0.04 um short across and 72% leaves 52.92 um channels, so 70% is kept.
     - The derivation in the specification (Release 3.1, Compact die at 70%); run 33 (70% routed and closed at
       7.5 ns at both corners)
   * - DR-26
     - The compact bound of 4,596,736 um2 (70%) was locked before the reset fix had closed; at 70% reset recovery
       missed in all five runs of release 3.0. If the new distribution missed too, no compact outline would pass,
       and release 3.0's commit fails the lock on the two compact limits files.
     - serious
     - No change to the bound. The designed tree leaves +4.92 ns of recovery at 70%. The README gives what the lock
       says on each release's commit.
     - Sign-off goals of both compact levels; runs 33 and 34
   * - DR-27
     - The locked pending row ``*`` matches every key, so a reset tie-off that changed a reset outcome, listed as a
       bench item, would still let the release close.
     - serious
     - The row stays as the form of a locked bench. No item of the bench, the gate-level runs, the shift
       simulation, the four-state simulation or the die-area goal is listed; ``tb/pending`` is empty. No reset pin
       is tied off, and the RTL does not change.
     - Sign-off bench and gate-level runs, the scan shift and four-state checks on the final netlists (runs 33 and
       34)
   * - DR-28
     - The clock-tree tool takes only clock and macro pins as sinks, so on the reset net it finds none of the 6,872
       reset pins.
     - minor
     - The project's own script builds the tree by location, marks its cells and nets ``dont_touch`` and keeps
       repair off them; a check holds the layout to the tree.
     - ``checks/reset_tree.tcl`` in CI and the target checks, which fails on a planted buffer; recovery and removal
       in sign-off
   * - DR-29
     - The flow placed the reset synchronizer at the centre of every cell with a reset pin, spares and tied-off
       flops included, which pulls it away from the loads left on the net.
     - minor
     - The synchronizer moves to the centre of the reset net's own loads, traced from its bypass.
     - The placement log (``Reset tree:`` lines) and the latency per unit in run 33
