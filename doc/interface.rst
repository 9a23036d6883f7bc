=====================
Wisenta-TDC interface
=====================

``tdc_chip`` sits between the comparator front end and the host FPGA in a wire-bonded QFN-64 package. Its I/O runs at
3.3 V CMOS and every output drives a board load of up to 10 pF. You control the chip with packets on the downlink and
receive histogram and readback frames on the uplink. The behaviour behind these ports is given in
the Wisenta-TDC specification.

Ports
=====

The table lists the pads in bond order, counter-clockwise from the north end of the west side. The pad wrapper of pin
NN is ``pad_NN_<name>``.

.. list-table:: Pads
   :header-rows: 1
   :widths: 6 9 18 10 30 27

   * - Pin
     - Side
     - Name
     - Direction
     - Pad cell
     - Timing
   * - 1
     - West
     - IOVDD
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
   * - 2
     - West
     - ``hit[0]``
     - input
     - ``sg13g2_IOPadIn``
     - Asynchronous
   * - 3
     - West
     - ``hit[1]``
     - input
     - ``sg13g2_IOPadIn``
     - Asynchronous
   * - 4
     - West
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
   * - 5
     - West
     - ``hit[2]``
     - input
     - ``sg13g2_IOPadIn``
     - Asynchronous
   * - 6
     - West
     - ``hit[3]``
     - input
     - ``sg13g2_IOPadIn``
     - Asynchronous
   * - 7
     - West
     - IOVSS
     - supply
     - ``sg13g2_IOPadIOVss``
     -
   * - 8
     - West
     - ``hit[4]``
     - input
     - ``sg13g2_IOPadIn``
     - Asynchronous
   * - 9
     - West
     - ``hit[5]``
     - input
     - ``sg13g2_IOPadIn``
     - Asynchronous
   * - 10
     - West
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
   * - 11
     - West
     - ``hit[6]``
     - input
     - ``sg13g2_IOPadIn``
     - Asynchronous
   * - 12
     - West
     - ``hit[7]``
     - input
     - ``sg13g2_IOPadIn``
     - Asynchronous
   * - 13
     - West
     - IOVDD
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
   * - 14
     - West
     - ``laser_fire``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Core output
   * - 15
     - West
     - ``laser_en``
     - output
     - ``sg13g2_IOPadOut16mA``
     - Core output
   * - 16
     - West
     - IOVSS
     - supply
     - ``sg13g2_IOPadIOVss``
     -
   * - 17
     - South
     - ``scan_in[0]``
     - input
     - ``sg13g2_IOPadIn``
     - Scan input
   * - 18
     - South
     - ``scan_in[1]``
     - input
     - ``sg13g2_IOPadIn``
     - Scan input
   * - 19
     - South
     - IOVDD
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
   * - 20
     - South
     - ``scan_in[2]``
     - input
     - ``sg13g2_IOPadIn``
     - Scan input
   * - 21
     - South
     - ``scan_in[3]``
     - input
     - ``sg13g2_IOPadIn``
     - Scan input
   * - 22
     - South
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
   * - 23
     - South
     - ``core_clk``
     - input
     - ``sg13g2_IOPadIn``
     - Clock
   * - 24
     - South
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
   * - 25
     - South
     - ``rst_n``
     - input
     - ``sg13g2_IOPadIn``
     - Asynchronous
   * - 26
     - South
     - ``shot_sync``
     - input
     - ``sg13g2_IOPadIn``
     - Asynchronous
   * - 27
     - South
     - IOVSS
     - supply
     - ``sg13g2_IOPadIOVss``
     -
   * - 28
     - South
     - ``test_mode``
     - input
     - ``sg13g2_IOPadIn``
     - Static
   * - 29
     - South
     - ``scan_en``
     - input
     - ``sg13g2_IOPadIn``
     - Scan input
   * - 30
     - South
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
   * - 31
     - South
     - ``frame_done``
     - output
     - ``sg13g2_IOPadOut16mA``
     - Core output
   * - 32
     - South
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
   * - 33
     - East
     - IOVSS
     - supply
     - ``sg13g2_IOPadIOVss``
     -
   * - 34
     - East
     - ``ul_data[0]``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Uplink
   * - 35
     - East
     - ``ul_data[1]``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Uplink
   * - 36
     - East
     - IOVDD
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
   * - 37
     - East
     - ``ul_data[2]``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Uplink
   * - 38
     - East
     - ``ul_data[3]``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Uplink
   * - 39
     - East
     - ``ul_clk``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Uplink clock
   * - 40
     - East
     - ``ul_frame``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Uplink
   * - 41
     - East
     - ``ul_data[4]``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Uplink
   * - 42
     - East
     - IOVSS
     - supply
     - ``sg13g2_IOPadIOVss``
     -
   * - 43
     - East
     - ``ul_data[5]``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Uplink
   * - 44
     - East
     - ``ul_data[6]``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Uplink
   * - 45
     - East
     - ``ul_data[7]``
     - output
     - ``sg13g2_IOPadOut30mA``
     - Uplink
   * - 46
     - East
     - IOVDD
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
   * - 47
     - East
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
   * - 48
     - East
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
   * - 49
     - North
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
   * - 50
     - North
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
   * - 51
     - North
     - IOVSS
     - supply
     - ``sg13g2_IOPadIOVss``
     -
   * - 52
     - North
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
   * - 53
     - North
     - ``dl_data[3]``
     - input
     - ``sg13g2_IOPadIn``
     - Downlink
   * - 54
     - North
     - ``dl_data[2]``
     - input
     - ``sg13g2_IOPadIn``
     - Downlink
   * - 55
     - North
     - ``dl_clk``
     - input
     - ``sg13g2_IOPadIn``
     - Clock
   * - 56
     - North
     - ``dl_frame``
     - input
     - ``sg13g2_IOPadIn``
     - Downlink
   * - 57
     - North
     - ``dl_data[1]``
     - input
     - ``sg13g2_IOPadIn``
     - Downlink
   * - 58
     - North
     - ``dl_data[0]``
     - input
     - ``sg13g2_IOPadIn``
     - Downlink
   * - 59
     - North
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
   * - 60
     - North
     - ``scan_out[3]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - Scan output
   * - 61
     - North
     - ``scan_out[2]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - Scan output
   * - 62
     - North
     - IOVDD
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
   * - 63
     - North
     - ``scan_out[1]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - Scan output
   * - 64
     - North
     - ``scan_out[0]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - Scan output

.. list-table:: Port timing (at the pins)
   :header-rows: 1
   :widths: 20 30 50

   * - Timing
     - Ports
     - Budget
   * - Clock
     - ``core_clk``, ``dl_clk``
     - ``core_clk`` is at most 133.33 MHz (7.5 ns) in functional mode, or at most 117.5 MHz (8.51 ns) on a part of
       the 117.5 MHz grade, and 25 MHz (40 ns) in shift. ``dl_clk`` is 50 MHz, asynchronous to ``core_clk``.
       Every latency in this document is given in cycles and holds at either period.
   * - Asynchronous
     - ``hit[7:0]``, ``shot_sync``, ``rst_n``
     - No relation to a clock. Pulse limits are given in the specification (Events, Acquisition, Crossings and
       resets).
   * - Downlink
     - ``dl_data[3:0]``, ``dl_frame``
     - Valid from 1.0 to 4.5 ns after each edge of ``dl_clk``, rising and falling.
   * - Uplink
     - ``ul_data[7:0]``, ``ul_frame``
     - Every change lies within 1.0 ns of the ``ul_clk`` edge that launches it, rising and falling.
   * - Uplink clock
     - ``ul_clk``
     - Forwarded ``link_clk``, 20 ns. It runs while the link domain is out of reset.
   * - Core output
     - ``laser_fire``, ``laser_en``, ``frame_done``
     - At most 12 ns after the rising edge of ``core_clk``. All three are low in reset, and the laser outputs are
       also low while ``test_mode`` is high.
   * - Scan input
     - ``scan_in[3:0]``, ``scan_en``
     - In shift, held at least 2 ns and valid at most 12 ns after the rising edge of ``core_clk``. ``scan_en`` is
       low in functional mode.
   * - Scan output
     - ``scan_out[3:0]``
     - In shift, valid from 2 to 12 ns after the rising edge of ``core_clk``. Outside shift the pin shows the last
       flop of its chain and carries no data.
   * - Static
     - ``test_mode``
     - Low in functional mode. Change it only while ``rst_n`` is low.

In shift, outputs other than ``scan_out`` carry no data and are not timed.

Downlink packets
================

The host launches each byte as two nibbles on ``dl_data[3:0]``, with ``dl_data[3]`` as the nibble's most significant
bit. The high nibble goes with a rising edge of ``dl_clk`` and the low nibble with the next falling edge, and
``dl_frame`` is launched with each nibble. The chip captures each nibble on the opposite edge. A packet is the run
of bytes during which ``dl_frame`` is high, and it starts with a high nibble. Between packets ``dl_frame`` must stay
low for at least 2 ``dl_clk`` cycles.

A packet is a command byte, the command's fields, and a CRC-8 as the last byte. Multi-byte fields are sent most
significant byte first.

.. list-table:: Commands
   :header-rows: 1
   :widths: 8 18 56 18

   * - Command
     - Name
     - Bytes between command and CRC
     - Total bytes
   * - 0x01
     - Register write
     - address[7:0], data[31:0]
     - 7
   * - 0x02
     - Register read
     - address[7:0]
     - 3
   * - 0x03
     - Table write
     - table (0 lead, 1 trail, 2 walk), index[15:0], data[31:0]
     - 9
   * - 0x04
     - Table read
     - table, index[15:0]
     - 5
   * - 0x05
     - Frame start
     - none
     - 2

The CRC-8 has polynomial 0x07 and initial value 0x00, with no reflection and no final XOR, over every byte before the
CRC byte (check value 0xF4 over the ASCII string ``123456789``). A packet is dropped whole and counted in
LINK_ERRORS.packet_error_count when it has an odd number of nibbles, more than 9 bytes, a length wrong for its
command, an unknown command, a table number from 3 to 255, or a bad CRC. A good packet that finds the downlink
crossing FIFO full (it holds 5 packets) is dropped and counted in LINK_ERRORS.packet_overflow_count.

.. list-table:: Example packets
   :header-rows: 1
   :widths: 50 50

   * - Packet
     - Bytes
   * - Frame start
     - 05 1B
   * - Read register ID
     - 02 00 2A
   * - Write CONTROL.calibration_start
     - 01 01 00 00 00 01 4C

Uplink frames
=============

The uplink carries 16-bit words. Bits 15:8 of a word are launched on ``ul_data[7:0]`` with a rising edge of
``link_clk`` and bits 7:0 with the next falling edge, and ``ul_clk`` is high while bits 15:8 are on the pins.
``ul_frame`` is high with both halves of every word of a frame and low otherwise. Words of one frame may have gaps
with ``ul_frame`` low, so you count the words by the frame's type. Frames are never interleaved.

.. list-table:: Histogram frame, 4,142 words
   :header-rows: 1
   :widths: 15 85

   * - Words
     - Content
   * - 0
     - 0xA501
   * - 1
     - ``frame_number``, the count of histogram frames sent since reset, starting at 0
   * - 2
     - Shots taken in the frame
   * - 3
     - Status, bit 0 set when the frame was aborted
   * - 4 to 4099
     - Banks 0 to 7, bins 0 to 511 of each, bank 0 first
   * - 4100 to 4139
     - For each channel 0 to 7 in turn, ``overflow_count``, ``lead_drop_count``, ``orphan_trail_count``,
       ``out_of_range_count`` and ``window_reject_count``
   * - 4140, 4141
     - CRC-32 bits 31:16, then bits 15:0

.. list-table:: Readback frame, 7 words
   :header-rows: 1
   :widths: 15 85

   * - Words
     - Content
   * - 0
     - 0xA502
   * - 1
     - Source in bits 15:8 (0 register, 1 lead, 2 trail, 3 walk) and status in bits 7:0 (0 done, 1 refused)
   * - 2
     - Address or index field of the request, as received
   * - 3, 4
     - Data bits 31:16, then bits 15:0. Lead and trail entries are in bits 15:0 with bits 31:16 at 0. A refused read
       returns 0.
   * - 5, 6
     - CRC-32 bits 31:16, then bits 15:0

The CRC-32 has polynomial 0x04C11DB7 and initial value 0xFFFFFFFF, with no reflection and a final XOR of 0xFFFFFFFF,
over every word before the CRC, bit 15 of each word first. It equals CRC-32/BZIP2 over the frame's bytes with the
high byte of each word first (check value 0xFC891918 over ``123456789``). A readback of ID is
``A502 0000 0000 5444 4303 3200 E127`` on a release 3.2 part, ``A502 0000 0000 5444 4302 36C1 FC90`` on a release
2.1 to 3.1 part and ``A502 0000 0000 5444 4301 3B82 DA49`` on an earlier one.

SHOT_COUNT.shot_ignored_count is not carried in the histogram frame. You read it through its register.

Registers
=========

Registers are 32 bits wide at 8-bit addresses. Unlisted addresses read 0 and ignore writes, and so do unlisted bits of
a listed register. Every register read is answered by a readback frame. An acquisition register ("RW acq") refuses a
write during a frame or a calibration, keeps its value and sets FLAGS.register_refused.

.. list-table:: Register map
   :header-rows: 1
   :widths: 7 18 14 14 47

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x54444303
     - Chip identifier. Bits 7:0 are the revision: 0x01 in releases 1.0 to 2.0.1, 0x02 in releases 2.1 to 3.1
       and 0x03 in release 3.2, on both dies
   * - 0x01
     - CONTROL
     - WO, pulse
     - 0x00000000
     - 0 calibration_start, 1 calibration_abort, 2 frame_abort. Reads 0.
   * - 0x02
     - STATUS
     - RO
     - 0x00000010
     - 0 banks_clear, 1 frame_active, 2 calibrating, 3 readout, 4 clearing, 15:8 lead_valid[7:0], 23:16
       trail_valid[7:0], 31:24 walk_valid[7:0]
   * - 0x03
     - FLAGS
     - RO, write 1 to clear
     - 0x00000000
     - 0 start_refused, 1 register_refused, 2 table_refused, 3 calibration_timed_out, 4 calibration_aborted
   * - 0x04
     - CAL_INCOMPLETE
     - RO
     - 0x00000000
     - 15:0, bit 2\ *c* (lead) and 2\ *c*\ +1 (trail) set for a line of an enabled channel not built at
       the last calibration end
   * - 0x05
     - CHANNEL_ENABLE
     - RW acq
     - 0x000000FF
     - 7:0, one bit a channel
   * - 0x06
     - LASER
     - RW acq
     - 0x00000400
     - 0 laser_en, 15:8 fire_cycles
   * - 0x07
     - SHOTS_PER_FRAME
     - RW acq
     - 0x00000001
     - 15:0
   * - 0x08
     - RANGE_CYCLES
     - RW acq
     - 0x000003E8
     - 15:0, shot window in core cycles (1000 at reset)
   * - 0x09
     - PERIOD_PS
     - RW acq
     - 0x0000213F
     - 15:0, core period in ps (8511 at reset, the 117.5 MHz grade's; write 7500 for a 133.33 MHz core clock)
   * - 0x0A
     - LASER_OFFSET_PS
     - RW acq
     - 0x00000000
     - 31:0, signed
   * - 0x0B
     - WINDOW_START_PS
     - RW acq
     - 0x00000000
     - 31:0, signed
   * - 0x0C
     - BIN_SHIFT
     - RW acq
     - 0x00000000
     - 4:0, bin width 2^BIN_SHIFT ps
   * - 0x0D
     - WALK_BASE_PS
     - RW acq
     - 0x00000000
     - 31:0, signed
   * - 0x0E
     - WALK_SHIFT
     - RW acq
     - 0x00000008
     - 4:0
   * - 0x0F
     - CAL_CONTROL
     - RW acq
     - 0x0000000C
     - 3:0 cal_log2_hits, 31:16 cal_timeout in units of 1024 cycles (0 for none)
   * - 0x10
     - SHOT_COUNT
     - RO
     - 0x00000000
     - 15:0 shots taken in the current or last frame, 31:16 shot_ignored_count, saturating
   * - 0x11
     - LINK_ERRORS
     - RO, clear on write
     - 0x00000000
     - 15:0 packet_error_count, 31:16 packet_overflow_count, both saturating

STATUS reads 0x00000010 while the bank sweep after reset runs and 0x00000001 once the chip is idle. Its state bits
mean the following.

.. list-table:: STATUS state bits
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Set while
   * - banks_clear
     - The chip is idle, the only state that accepts a frame start or a calibration start
   * - frame_active
     - A frame runs, from its accepted start through shots, drain and readout until ``frame_done`` falls
   * - calibrating
     - A calibration runs, from its accepted start until the bank sweep that ends it begins
   * - readout
     - ``frame_done`` is high
   * - clearing
     - A bank sweep runs, after reset or at the end of a calibration

In this document, "during a frame" means while frame_active is set, and "during a calibration" means while
calibrating is set. The bank sweep that ends a calibration is neither, so an acquisition register write or a
table access is accepted while it runs, and a frame or calibration start is refused, since the chip is not idle.
CAL_CONTROL.cal_log2_hits reads back as written, and the engine clamps it into 10 to 15. A write of any value to
LINK_ERRORS clears both counters. A LINK_ERRORS read returns the counts that have reached the core when the read is
executed, which may include bad packets that arrived after the read.

Tables
======

.. list-table:: Tables
   :header-rows: 1
   :widths: 15 25 60

   * - Table
     - Index
     - Entry
   * - Lead, trail
     - index[8:0] = {channel, code}
     - data[15:0], ps from the front to the sampling edge, unsigned
   * - Walk
     - index[7:0] = {channel, width bin}
     - data[31:16] signed offset in ps, data[15:0] signed slope in ps per full bin

Higher index bits are ignored. Reset clears 16 line valid flags (lead and trail of each channel) and 8 walk valid
flags, and leaves the table contents undefined. A flag is set once the line's 64 entries (walk, 32) have been written
in ascending order without a gap. Each line keeps a next index, starting at 0. A write at the next index advances it,
and the write of the last index sets the flag. A write at another index while the flag is clear restarts the count,
to 1 if the write was at index 0 and to 0 otherwise. A set flag stays set until reset, and later writes are accepted
and keep it. Calibration sets a line's flag when it writes the line's 64 entries. A refused write changes neither the
table nor its flags.

Where requests meet
===================

Commands are executed one at a time in arrival order, so a command sees the effect of every command before it. Each
command's outcome is decided in the cycle in which the core takes it from the downlink FIFO. The table gives the
outcome wherever two requests can meet on one address or resource. Commands that wait in the
downlink crossing FIFO are taken one every 2 core cycles, so a FLAGS read can follow the command that sets a flag
by 2 core cycles. Release 2.1 shows such a flag in that read. Differences between releases gives the outcome on
earlier parts.

For the rows on ``shot_sync``, an edge is synchronized in the core cycle that follows the second ``core_clk`` rising
edge to sample the pin high, and a shot that it fires raises ``laser_fire`` at the end of that cycle. A
CONTROL.frame_abort takes effect in one core cycle of the shots phase, which is its last, and ``frame_done`` rises
64 + 16 x EVENT_FIFO_DEPTH core cycles (96 at the chip's depth of 2) after the end of that cycle. A frame that
completes is read out after the same number of cycles from the end of its last shots-phase cycle, or from the cycle
in which a return's trail closes an event that was still open then (Wisenta-TDC specification, Acquisition).

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Increments of one bin of one bank, in consecutive cycles or two cycles apart
     - Every increment counts. Forwarding from the two pending operations makes the bin end at the number of
       increments, saturating at 65535.
   * - Increment pending when a bank clear, readout or calibration hand-over begins
     - No count crosses the clear. The pending valid bits are cleared.
   * - Lead, trail and walk table ports, shared by the pipeline, the calibration engine and the link
     - One user at a time by state. The pipeline reads only during a frame, the engine writes only during a
       calibration, and the host reads and writes only outside both.
   * - Bank port A, shared by increments, calibration reads and readout
     - Increments go first. A calibration or readout read takes a cycle with no increment, and each writes zero
       behind it through port B. During readout no increment runs.
   * - Frame start outside idle (during a frame, a calibration or a bank sweep), or with a table of an enabled
       channel not valid
     - Refused, FLAGS.start_refused set. With no channel enabled, the valid flags are not needed.
   * - CONTROL.calibration_start outside idle
     - Refused, FLAGS.start_refused set
   * - CONTROL.frame_abort outside the shots phase of a frame
     - Ignored. During the shots phase the frame drains, is read out with the shots taken and has status bit 0
       set.
   * - CONTROL.calibration_abort outside a calibration
     - Ignored, and so is an abort taken after a time-out or the last build has begun the calibration's end. The
       calibration then ends as it was ending, with FLAGS.calibration_timed_out set after a time-out and neither flag
       after the last build.
   * - CONTROL.calibration_abort taken in the cycle in which CAL_CONTROL.cal_timeout expires
     - Both FLAGS.calibration_timed_out and FLAGS.calibration_aborted are set.
   * - Several CONTROL bits in one write
     - Each bit is judged against the state before the write.
   * - Write to an acquisition register during a frame or a calibration
     - Refused, register kept, FLAGS.register_refused set. Writes to CONTROL, FLAGS and LINK_ERRORS are accepted at
       any time.
   * - Table write during a frame or a calibration
     - Refused, FLAGS.table_refused set
   * - Table read during a frame or a calibration
     - Refused, FLAGS.table_refused set, and answered by a readback frame with status 1. Before release 2.1 the
       flag is not set.
   * - Table write followed by a frame start
     - The entry is in the table before the frame's first look-up.
   * - Register read at any time
     - Answered by a readback frame with the value at the read's place in the command order
   * - Readback and histogram frame ready together
     - Either may go first. A frame that has begun owns the uplink until its CRC, and readbacks leave in the order of
       their reads.
   * - Packets behind a read whose readback waits for the uplink
     - The core may hold them in the downlink crossing FIFO, and one that finds it full is dropped and counted. The
       waiting read holds no place there, so five packets fit behind it and the sixth is dropped. You send at most
       three packets behind an unanswered read to avoid this.
   * - Packet arriving while the core domain is in reset
     - Dropped, not counted
   * - Packet that starts less than 100 ns after ``rst_n`` rises
     - Executed whole or dropped whole without a count
   * - ``shot_sync`` edge while a shot window is open
     - Ignored, counted in shot_ignored_count
   * - ``shot_sync`` edge outside the shots phase or after the last shot
     - Ignored, not counted
   * - ``shot_sync`` edge in the cycle before the one in which CONTROL.frame_abort takes effect
     - The shot is taken. ``laser_fire`` pulses for its full length, the shot counts in the aborted frame, and its
       window closes with the abort.
   * - ``shot_sync`` edge in the cycle in which CONTROL.frame_abort takes effect
     - Ignored, not counted (release 1.1). The laser does not fire, and the next frame's first shot is taken. In
       release 1.0 this is a known fault: the shot fires, counts in the aborted frame, and its window stays open for
       RANGE_CYCLES after the frame, so a shot edge of the next frame inside that window is ignored and counted. With
       1.0, start the next frame no sooner than RANGE_CYCLES core cycles after an abort to avoid it.
   * - CONTROL.frame_abort that takes effect in the last cycle in which the frame's last shot window is open
     - The frame ends as aborted. It drains from the abort, is read out with status bit 0 set, and counts every
       shot. The window's last open cycle is the RANGE_CYCLES-th cycle after the one at whose end that shot's
       ``laser_fire`` rises, and an abort in any earlier cycle of the shots phase has the same outcome.
   * - CONTROL.frame_abort that takes effect in the cycle after the last shot window's last open cycle
     - Ignored. Every shot is taken and no window is open, so the frame completes in that cycle and is read out
       with status bit 0 clear, with ``frame_done`` as without the abort.
   * - FLAGS read taken 2 core cycles after a refused frame start, a refused CONTROL.calibration_start or a
       CONTROL.calibration_abort that ends a calibration
     - The read shows the flag (start_refused, or calibration_aborted) set. Before release 2.1 it reads the flag
       clear, and a later read shows it.
   * - FLAGS write taken 2 core cycles after a refused frame start, a refused CONTROL.calibration_start or a
       CONTROL.calibration_abort that ends a calibration, clearing the flag that command sets
     - The flag is cleared, because the write comes after that command. Before release 3.2 the flag stays set.
   * - Calibration abort or time-out while a line is being built
     - The line's table is finished. No build starts after the abort or time-out, and every line left unbuilt is
       flagged in CAL_INCOMPLETE.
   * - FLAGS.calibration_timed_out set by a time-out in the cycle in which you clear it
     - The flag stays set. The other flags come from commands, and a clear after the command that sets one always
       clears it.
   * - A link error counted in the cycle of a LINK_ERRORS write
     - Whether that error is counted is free.

Differences between releases
============================

You can tell the releases apart by ID. Its low byte reads 0x03 on a release 3.2 part, 0x02 on a release 2.1 to 3.1
part and 0x01 on an earlier one. From release 3.0 on, the revision byte comes from tie cells that a change in
Metal1 and Metal2 can step, so a later metal-only fix also steps the ID.

Release 3.2 fixes three faults that every part of releases 1.0 to 3.1 carries. Releases 3.0 and 3.1 have the
function of release 2.1.

.. list-table:: Faults of releases 1.0 to 3.1
   :header-rows: 1
   :widths: 24 26 20 30

   * - Case
     - Outcome before release 3.2
     - Outcome in release 3.2
     - Way round on an earlier part
   * - Two pulses on one channel whose trails come less than one core period apart (a long pulse, a low time of
       a few nanoseconds, and a short pulse 8 cycles after the long one)
     - One of the two returns is lost, depending on the phase of the sampling edges. It is counted in
       lead_drop_count when the first trail is missed and not at all when the second is.
     - Both returns are counted
     - None. Counts in lead_drop_count show some of the losses.
   * - A return whose lead falls in the last open cycles of a frame's last shot window and whose trail comes after
       the window
     - Counted nowhere
     - Counted, and ``frame_done`` rises later (Wisenta-TDC specification, Acquisition)
     - Set RANGE_CYCLES longer than the latest return you need by the widest pulse you expect
   * - FLAGS write taken 2 core cycles after a refused frame start, a refused calibration start or a calibration
       abort, clearing the flag that command sets
     - The flag stays set
     - The flag is cleared
     - Send another register read between the command and the FLAGS write
   * - ID
     - 0x54444302 (0x54444301 before release 2.1)
     - 0x54444303
     - None needed

Release 2.1 fixes four faults that every part of releases 1.0 to 2.0.1 carries. Each is reached with ordinary
packets.

.. list-table:: Faults of releases 1.0 to 2.0.1
   :header-rows: 1
   :widths: 24 26 20 30

   * - Case
     - Outcome before release 2.1
     - Outcome in release 2.1
     - Way round on an earlier part
   * - Table read during a frame or a calibration
     - Refused with readback status 1, but FLAGS.table_refused stays clear unless a refused table write set it
     - Refused with readback status 1, and FLAGS.table_refused set
     - Take the refusal from the readback's status, which every refused read carries
   * - STATUS read while ``frame_done`` is high
     - frame_active reads 0, so bits 4:0 read 0x08
     - frame_active reads 1, and bits 4:0 read 0x0A
     - Take the frame as active while frame_active or readout is set
   * - FLAGS read 2 core cycles after a refused frame start, a refused calibration start or a calibration abort
     - The new flag reads clear, because it reaches FLAGS 3 core cycles after the command is taken
     - The flag reads set
     - Send another register read between the command and the FLAGS read
   * - ID
     - 0x54444301
     - 0x54444302
     - None needed

