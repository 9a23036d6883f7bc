Run 23: the testbench with an asynchronous link clock and the highest first codes
=================================================================================

At 7.5 ns the 2.0 testbench's control run stopped in its abort-latency calibration (runs 21 and 22)::

    501.393 us: ERROR: abort latency calibration: no dl_clk edge in the middle of a core cycle within 4000 link cycles

It waited for a ``dl_clk`` edge within 50 ps of the middle of a core cycle. With the link clock at exactly 20 ns
against 7.5 ns the link edges fall at only three phases of the core cycle, 2.5 ns apart, and none lies in that
window. The link is asynchronous to the core, so the testbench was at fault, not the chip. This run changed the
testbench alone and ran ``signoff run ... --only lock,design,bench`` at both periods, then coverage, mutants and the
gate-level runs at 7.5 ns. The RTL, constraints and layout are those of 2.0 (commit bba62cd).

Changes
-------

The link clock runs 100 to 500 ppm above or below 50 MHz, with the offset drawn for each run from its seed and test
name on a generator of its own, so that no other random draw of a run moves. Each half-period boundary is computed
from the offset and rounded on its own, so the period stays exact over a run. The ``uplink`` run keeps the exact
ratio (``+link_ppm=0``). The abort launch rule is that of the specification (Verification): the calibration abort
takes, of the next 64 link edges, the one furthest from a core edge and at least 2 ns from it, and each later abort
takes the first of the next 2,500 edges within 20 ps of its phase. The control run places its shot edges around an
abort twice, at the run's offset and then at the exact ratio, each series with its own drain and latency
calibration. The run ``line_fast`` adds the case of the highest first code (60 at 8.51 ns, 53 at 7.5 ns) on the
shortest legal line.

.. list-table:: The testbench's checks against those of 2.0
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Change and reason
   * - Abort launch edge
     - The launch rule and its search limits changed (64 edges for the calibration abort, 2,500 for the others,
       against 4,000 before), because the old window is never reached at 7.5 ns. A later abort must now match the
       calibration's phase within 20 ps, against the old 50 ps window. Failing to find an edge still fails the run.
   * - Abort packet launched on the chosen edge
     - Unchanged.
   * - Shot edge one cycle before, in and one cycle after the abort's cycle, laser_fire length, aborted frame,
       SHOT_COUNT, first shot of the next frame within RANGE_CYCLES
     - Unchanged, and run in two series (at the offset and at the exact ratio), so 52 more checks.
   * - Link offset usable, and within 1000 ppm
     - New: a run fails on an offset whose launch phases leave a gap wider than 36 ps, or on one beyond 1000 ppm.
   * - Highest first codes
     - New in ``line_fast``: the model's code counts against the derivation, FLAGS and CAL_INCOMPLETE after the
       calibration, all 64 entries of each of the 16 built tables, and one frame's histogram and events.
   * - ``ul_clk`` period
     - Unchanged; the measured period, rounded to the ns, is 20 ns at every offset used.

No check, tolerance, run, seed or cycle count was removed, widened or shortened. The counts of checks that poll a
register or depend on when a frame is cut change with the link's timing, and each of them went up.

.. list-table:: Executed checks per run, 2.0 testbench against this one (failed in parentheses)
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Run
     - 2.0, 8.51 ns
     - 2.0.1, 8.51 ns
     - 2.0, 7.5 ns
     - 2.0.1, 7.5 ns
     - Link offset (8.51 ns, 7.5 ns)
   * - workload
     - 19
     - 19
     - 19
     - 19
     - -485, -485 ppm
   * - burst
     - 24
     - 24
     - 24
     - 24
     - +296, +296 ppm
   * - calibration
     - 1527
     - 1527
     - 1493
     - 1493
     - +430, +476 ppm
   * - link
     - 74
     - 74
     - 74
     - 74
     - -263, -263 ppm
   * - resets
     - 254
     - 254
     - 254
     - 254
     - -486, -486 ppm
   * - crossing
     - 301
     - 302
     - 304
     - 304
     - -135, -299 ppm
   * - line_fast
     - 555
     - 1853
     - 510
     - 1786
     - -405, -405 ppm
   * - line_slow
     - 555
     - 560
     - 502
     - 508
     - -372, -372 ppm
   * - correction
     - 34
     - 34
     - 34
     - 34
     - +193, +476 ppm
   * - histogram
     - 29
     - 29
     - 28
     - 28
     - -204, -204 ppm
   * - uplink
     - 48
     - 48
     - 48
     - 48
     - 0 (exact ratio)
   * - control
     - 281
     - 333
     - 279 (6)
     - 331
     - -424 ppm, then 0

Where a drawn offset lay near a ratio of small numbers it was drawn again (calibration 476 to 430 ppm, correction
476 to 193 ppm and crossing -299 to -135 ppm at 8.51 ns). The control run's calibration abort took a launch phase
3.2 to 4.2 ns from the nearest core edge, and the abort took effect 26 cycles after the first core edge after its
launch at 8.51 ns and 29 at 7.5 ns. The control run also passed at seeds 1 to 16 and at offsets of 0, 100, 250,
500 and 1000 ppm of either sign, other than the offsets that the usability check refuses (224, -500 and 1000 ppm at
8.51 ns).

All runs together took 21.4 s of simulation at 8.51 ns and 22.2 s at 7.5 ns (against 17.0 s and, without the
control run that stopped early, 13.4 s for the 2.0 testbench), within the 40 s budget, of which ``line_fast``
takes 3.6 and 4.0 s and ``control`` 4.5 and 4.8 s.

Highest first codes
-------------------

No earlier run drove a front first seen at code 60. On the shortest line the case logs at 8.51 ns::

    highest first code 60 at a period of 8510 ps, taps of 140 ps (line 8960 ps) on both transitions

The chip gave the model's codes and every table entry at both periods, so the RTL has no fault there. Three faults
in a copy of the RTL were each caught by ``line_fast`` alone: a lead and trail decoder that drops position 60
(19 of 1922 checks failed at 8.51 ns, a calibration time-out and 61 table entries wrong on every line), the same at
position 53 at 7.5 ns (19 of 1844 failed), and the lead table address bit 0 forced for codes 60 to 63 in a frame
(49 of 4142 histogram words wrong).

Results
-------

Both configurations passed lock, design and bench (16 of 16 runs each). Both bench faults, the clock gate whose
test enable is tied off and the shot-at-abort fault of 1.0, failed the control run at both periods, the second in
both abort series. At 7.5 ns coverage passed, the gate-level runs passed (24 of 24, on the netlists of a build equal to 2.0's; the
line case joined the testbench while they ran, and run 24 repeats them on one testbench), and the mutants passed,
with five survivors (26 of 30 and 19 of 20 caught), two more
than at 8.51 ns, where the same two are caught:

* trail line node 55 stuck at 1 at the input of tap 56 of channel 3, so that nodes 56 to 63 stay high. A trail
  that has passed node 56 then reads as one at 55. Every trail is first seen at code 53 or below at 7.5 ns, and at
  the next sample it lies beyond the line, so no reported code changes;
* the constant 58 of ``POSITION < front_code`` read as 50 in one window of channel 7's trail decoder. It changes
  the output only where the current sample marks position 58 while the previous sample's front lay at 51 to 57.
  A front seen at 58 is either new, which needs a first code of 58, or an old one, which moved at least 17 codes
  in one period, so neither occurs at 7.5 ns with a line of legal length.

No run of the bench can show either at 7.5 ns, and the bars allow four survivors of 30, so they stay listed as
survivors of that grade. The release run that follows gives the whole sign-off.
