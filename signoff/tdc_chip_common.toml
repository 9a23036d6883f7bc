# Sign-off settings of tdc_chip shared by both speed grades

# Pads need their own Liberty at every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# The delay lines' kit cells get timed models in simulation, so that fronts land on taps
[sim]
models = ["tb/line_cells.v"]

# The board's 10 pF lies above the output pads' own Liberty limits
[[timing.macro_pin]]
name = ["pad_14_laser_fire.u_pad/pad", "pad_15_laser_en.u_pad/pad", "pad_31_frame_done.u_pad/pad",
        "pad_34_ul_data_0.u_pad/pad", "pad_35_ul_data_1.u_pad/pad", "pad_37_ul_data_2.u_pad/pad",
        "pad_38_ul_data_3.u_pad/pad", "pad_39_ul_clk.u_pad/pad", "pad_40_ul_frame.u_pad/pad",
        "pad_41_ul_data_4.u_pad/pad", "pad_43_ul_data_5.u_pad/pad", "pad_44_ul_data_6.u_pad/pad",
        "pad_45_ul_data_7.u_pad/pad", "pad_60_scan_out_3.u_pad/pad", "pad_61_scan_out_2.u_pad/pad",
        "pad_63_scan_out_1.u_pad/pad", "pad_64_scan_out_0.u_pad/pad"]
reason = "The board loads every output with 10 pF, above the output pads' own limits (2.1 pF at 16 mA, 2.6 pF at 30 mA, 1.2 ns slew); their delay tables reach 10 to 30 pF, and the outputs are timed through them."

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for a scan flop and stitches the four chains after the first global placement."

# Lockup latches between scan chain segments of different clock edges or domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A lockup latch holds the last bit of a chain segment for half a cycle where the chain passes to flops of another edge or domain."

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["hit"]
to = ["u_core.channel[*].u_lead_line.sample", "u_core.channel[*].u_trail_line.sample"]
reason = "A comparator pin. Each delay-line node is sampled by its own flop and resampled by a second, which forms a two-flop synchronizer per node."

[[crossing]]
scheme = "synchroniser"
from = ["shot_sync"]
to = ["u_core.u_acquisition.u_shot_sync.first_stage"]
reason = "The scanner's shot pin, asynchronous to the core clock, through a two-flop synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The chip reset asserts asynchronously and is released through one reset synchronizer for each domain."

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_reset.second_stage", "u_core.u_link_reset.second_stage"]
modes = ["func"]
reason = "Each domain's synchronized reset is seen by the other domain through a two-flop synchronizer, for the partner-in-reset rule."

# Link and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.u_fifo.write_gray", "u_core.u_link_rx.u_fifo.read_gray", "u_core.u_link_tx.u_fifo.write_gray", "u_core.u_link_tx.u_fifo.read_gray"]
reason = "Gray-coded pointers of the two crossing FIFOs, one bit changing per step."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.error_events_gray", "u_core.u_link_rx.overflow_events_gray"]
reason = "Gray-coded counts of dropped packets, which step at most once in two link cycles."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.u_fifo.slot[*].word", "u_core.u_link_tx.u_fifo.slot[*].word"]
reason = "FIFO words, read only after the synchronized write pointer shows them written."

# Scan shift
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed, so that the tester drives every clear from rst_n directly; rst_n is held high while the chains shift."

# Link registers at the pads, clocked apart from the rest of the link tree
[[timing.offset]]
name = ["u_core.u_link_rx.data_capture[*].u_capture.*", "u_core.u_link_rx.u_frame_capture.*"]
reason = "The downlink capture flops sit under their pads on a short branch of link_clk, early, so that they hold the data against the 1.0 ns minimum input delay."

[[timing.offset]]
name = ["u_core.u_link_tx.data_output[*].u_output.*", "u_core.u_link_tx.u_frame_output.*", "u_core.u_link_tx.u_clock_output.*"]
reason = "The uplink DDR cells and the forwarded clock's cell sit beside their pads on one balanced branch of link_clk, which the uplink window judges against ul_clk and not against the mean of the tree; in shift they are clocked from core_clk through the test clock mux and carry no data."
