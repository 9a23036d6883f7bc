// Wisenta-TDC chip

module tdc_chip #(
    parameter EVENT_FIFO_DEPTH = 2
) (
    input  wire [7:0] hit,
    output wire       laser_fire,
    output wire       laser_en,
    input  wire [3:0] scan_in,
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       shot_sync,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire       frame_done,
    output wire [7:0] ul_data,
    output wire       ul_clk,
    output wire       ul_frame,
    input  wire [3:0] dl_data,
    input  wire       dl_clk,
    input  wire       dl_frame,
    output wire [3:0] scan_out
);

    // Signals between the pads and the core
    wire [7:0] hit_from_pad;
    wire [3:0] scan_in_from_pad;
    wire       core_clk_from_pad;
    wire       rst_n_from_pad;
    wire       shot_sync_from_pad;
    wire       test_mode_from_pad;
    wire       scan_en_from_pad;
    wire [3:0] dl_data_from_pad;
    wire       dl_clk_from_pad;
    wire       dl_frame_from_pad;
    wire       laser_fire_to_pad;
    wire       laser_en_to_pad;
    wire       frame_done_to_pad;
    wire [7:0] ul_data_to_pad;
    wire       ul_clk_to_pad;
    wire       ul_frame_to_pad;
    wire [3:0] scan_out_to_pad;

    // West pads, north to south
    (* keep *)
    pad_supply_iovdd pad_01_iovdd ();

    pad_input pad_02_hit_0 (
        .pad     (hit[0]),
        .to_core (hit_from_pad[0])
    );

    pad_input pad_03_hit_1 (
        .pad     (hit[1]),
        .to_core (hit_from_pad[1])
    );

    (* keep *)
    pad_supply_vdd pad_04_vdd ();

    pad_input pad_05_hit_2 (
        .pad     (hit[2]),
        .to_core (hit_from_pad[2])
    );

    pad_input pad_06_hit_3 (
        .pad     (hit[3]),
        .to_core (hit_from_pad[3])
    );

    (* keep *)
    pad_supply_iovss pad_07_iovss ();

    pad_input pad_08_hit_4 (
        .pad     (hit[4]),
        .to_core (hit_from_pad[4])
    );

    pad_input pad_09_hit_5 (
        .pad     (hit[5]),
        .to_core (hit_from_pad[5])
    );

    (* keep *)
    pad_supply_vss pad_10_vss ();

    pad_input pad_11_hit_6 (
        .pad     (hit[6]),
        .to_core (hit_from_pad[6])
    );

    pad_input pad_12_hit_7 (
        .pad     (hit[7]),
        .to_core (hit_from_pad[7])
    );

    (* keep *)
    pad_supply_iovdd pad_13_iovdd ();

    pad_output_30ma pad_14_laser_fire (
        .from_core (laser_fire_to_pad),
        .pad       (laser_fire)
    );

    pad_output_16ma pad_15_laser_en (
        .from_core (laser_en_to_pad),
        .pad       (laser_en)
    );

    (* keep *)
    pad_supply_iovss pad_16_iovss ();

    // South pads, west to east
    pad_input pad_17_scan_in_0 (
        .pad     (scan_in[0]),
        .to_core (scan_in_from_pad[0])
    );

    pad_input pad_18_scan_in_1 (
        .pad     (scan_in[1]),
        .to_core (scan_in_from_pad[1])
    );

    (* keep *)
    pad_supply_iovdd pad_19_iovdd ();

    pad_input pad_20_scan_in_2 (
        .pad     (scan_in[2]),
        .to_core (scan_in_from_pad[2])
    );

    pad_input pad_21_scan_in_3 (
        .pad     (scan_in[3]),
        .to_core (scan_in_from_pad[3])
    );

    (* keep *)
    pad_supply_vss pad_22_vss ();

    pad_input pad_23_core_clk (
        .pad     (core_clk),
        .to_core (core_clk_from_pad)
    );

    (* keep *)
    pad_supply_vdd pad_24_vdd ();

    pad_input pad_25_rst_n (
        .pad     (rst_n),
        .to_core (rst_n_from_pad)
    );

    pad_input pad_26_shot_sync (
        .pad     (shot_sync),
        .to_core (shot_sync_from_pad)
    );

    (* keep *)
    pad_supply_iovss pad_27_iovss ();

    pad_input pad_28_test_mode (
        .pad     (test_mode),
        .to_core (test_mode_from_pad)
    );

    pad_input pad_29_scan_en (
        .pad     (scan_en),
        .to_core (scan_en_from_pad)
    );

    (* keep *)
    pad_supply_vss pad_30_vss ();

    pad_output_16ma pad_31_frame_done (
        .from_core (frame_done_to_pad),
        .pad       (frame_done)
    );

    (* keep *)
    pad_supply_vdd pad_32_vdd ();

    // East pads, south to north
    (* keep *)
    pad_supply_iovss pad_33_iovss ();

    pad_output_30ma pad_34_ul_data_0 (
        .from_core (ul_data_to_pad[0]),
        .pad       (ul_data[0])
    );

    pad_output_30ma pad_35_ul_data_1 (
        .from_core (ul_data_to_pad[1]),
        .pad       (ul_data[1])
    );

    (* keep *)
    pad_supply_iovdd pad_36_iovdd ();

    pad_output_30ma pad_37_ul_data_2 (
        .from_core (ul_data_to_pad[2]),
        .pad       (ul_data[2])
    );

    pad_output_30ma pad_38_ul_data_3 (
        .from_core (ul_data_to_pad[3]),
        .pad       (ul_data[3])
    );

    pad_output_30ma pad_39_ul_clk (
        .from_core (ul_clk_to_pad),
        .pad       (ul_clk)
    );

    pad_output_30ma pad_40_ul_frame (
        .from_core (ul_frame_to_pad),
        .pad       (ul_frame)
    );

    pad_output_30ma pad_41_ul_data_4 (
        .from_core (ul_data_to_pad[4]),
        .pad       (ul_data[4])
    );

    (* keep *)
    pad_supply_iovss pad_42_iovss ();

    pad_output_30ma pad_43_ul_data_5 (
        .from_core (ul_data_to_pad[5]),
        .pad       (ul_data[5])
    );

    pad_output_30ma pad_44_ul_data_6 (
        .from_core (ul_data_to_pad[6]),
        .pad       (ul_data[6])
    );

    pad_output_30ma pad_45_ul_data_7 (
        .from_core (ul_data_to_pad[7]),
        .pad       (ul_data[7])
    );

    (* keep *)
    pad_supply_iovdd pad_46_iovdd ();

    (* keep *)
    pad_supply_vss pad_47_vss ();

    (* keep *)
    pad_supply_vdd pad_48_vdd ();

    // North pads, east to west
    (* keep *)
    pad_supply_vss pad_49_vss ();

    (* keep *)
    pad_supply_vdd pad_50_vdd ();

    (* keep *)
    pad_supply_iovss pad_51_iovss ();

    (* keep *)
    pad_supply_vdd pad_52_vdd ();

    pad_input pad_53_dl_data_3 (
        .pad     (dl_data[3]),
        .to_core (dl_data_from_pad[3])
    );

    pad_input pad_54_dl_data_2 (
        .pad     (dl_data[2]),
        .to_core (dl_data_from_pad[2])
    );

    pad_input pad_55_dl_clk (
        .pad     (dl_clk),
        .to_core (dl_clk_from_pad)
    );

    pad_input pad_56_dl_frame (
        .pad     (dl_frame),
        .to_core (dl_frame_from_pad)
    );

    pad_input pad_57_dl_data_1 (
        .pad     (dl_data[1]),
        .to_core (dl_data_from_pad[1])
    );

    pad_input pad_58_dl_data_0 (
        .pad     (dl_data[0]),
        .to_core (dl_data_from_pad[0])
    );

    (* keep *)
    pad_supply_vss pad_59_vss ();

    pad_output_16ma pad_60_scan_out_3 (
        .from_core (scan_out_to_pad[3]),
        .pad       (scan_out[3])
    );

    pad_output_16ma pad_61_scan_out_2 (
        .from_core (scan_out_to_pad[2]),
        .pad       (scan_out[2])
    );

    (* keep *)
    pad_supply_iovdd pad_62_iovdd ();

    pad_output_16ma pad_63_scan_out_1 (
        .from_core (scan_out_to_pad[1]),
        .pad       (scan_out[1])
    );

    pad_output_16ma pad_64_scan_out_0 (
        .from_core (scan_out_to_pad[0]),
        .pad       (scan_out[0])
    );

    // Core
    tdc_core #(
        .EVENT_FIFO_DEPTH (EVENT_FIFO_DEPTH)
    ) u_core (
        .hit        (hit_from_pad),
        .laser_fire (laser_fire_to_pad),
        .laser_en   (laser_en_to_pad),
        .scan_in    (scan_in_from_pad),
        .core_clk   (core_clk_from_pad),
        .rst_n      (rst_n_from_pad),
        .shot_sync  (shot_sync_from_pad),
        .test_mode  (test_mode_from_pad),
        .scan_en    (scan_en_from_pad),
        .frame_done (frame_done_to_pad),
        .ul_data    (ul_data_to_pad),
        .ul_clk     (ul_clk_to_pad),
        .ul_frame   (ul_frame_to_pad),
        .dl_data    (dl_data_from_pad),
        .dl_clk     (dl_clk_from_pad),
        .dl_frame   (dl_frame_from_pad),
        .scan_out   (scan_out_to_pad)
    );

endmodule
