// Wisenta-TDC core

module tdc_core #(
    parameter EVENT_FIFO_DEPTH = 2
) (
    input  wire       core_clk,
    input  wire       dl_clk,
    input  wire       rst_n,
    input  wire [7:0] hit,
    input  wire       shot_sync,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [3:0] scan_in,
    input  wire [3:0] dl_data,
    input  wire       dl_frame,
    output wire       laser_fire,
    output wire       laser_en,
    output wire       frame_done,
    output wire [7:0] ul_data,
    output wire       ul_frame,
    output wire       ul_clk,
    output wire [3:0] scan_out
);

    genvar c;

    // Tie the scan outputs low; the chains are stitched after placement
    assign scan_out = 4'b0;

    // Clock the link domain from core_clk in test mode
    wire link_clk;

    clock_mux u_link_clock_mux (
        .clk0   (dl_clk),
        .clk1   (core_clk),
        .select (test_mode),
        .clk    (link_clk)
    );

    // Release reset per domain
    wire core_rst_n;
    wire link_rst_n;

    reset_synchronizer u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_rst_n)
    );

    reset_synchronizer u_link_reset (
        .clk        (link_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (link_rst_n)
    );

    // Configuration
    wire [7:0]  channel_enable;
    wire        laser_enable;
    wire [7:0]  fire_cycles;
    wire [15:0] shots_per_frame;
    wire [15:0] range_cycles;
    wire [15:0] period_ps;
    wire [31:0] laser_offset_ps;
    wire [31:0] window_start;
    wire [4:0]  bin_shift;
    wire [31:0] walk_base;
    wire [4:0]  walk_shift;
    wire [3:0]  cal_log2_hits;
    wire [15:0] cal_timeout;

    // Acquisition state
    wire        idle;
    wire        running;
    wire        readout;
    wire        calibrating;
    wire        clearing;
    wire        frame_active;
    wire [15:0] stamp;
    wire [7:0]  accept;
    wire        closing;
    wire [7:0]  event_open;
    wire        window_open;
    wire [15:0] fire_stamp;
    wire        clear_counters;
    wire        clear_pending;
    wire        grant_enable;

    // Channel buses
    wire [7:0]   not_empty;
    wire [303:0] head;
    wire [7:0]   pop;
    wire [127:0] overflow_count;
    wire [127:0] lead_drop_count;
    wire [127:0] orphan_trail_count;
    wire [127:0] out_of_range_count;
    wire [127:0] window_reject_count;

    // Increments and side ports of the banks
    wire [7:0]   increment_valid;
    wire [8:0]   increment_bin;
    wire [7:0]   acquisition_side_request;
    wire [8:0]   acquisition_side_bin;
    wire [7:0]   side_grant;
    wire [7:0]   side_data_valid;
    wire [127:0] side_data;
    wire         calibration_side_request;
    wire [2:0]   calibration_side_channel;
    wire [8:0]   calibration_side_bin;

    // Channels
    generate
        for (c = 0; c < 8; c = c + 1) begin : channel
            localparam [2:0] CHANNEL = c;

            wire        lead_front;
            wire [5:0]  lead_code;
            wire        trail_front;
            wire [5:0]  trail_code;
            wire        second_front;
            wire [5:0]  second_code;
            wire        push;
            wire [37:0] channel_event;
            wire        side_request;
            wire [8:0]  side_bin;

            tdc_line #(
                .TRAIL (0)
            ) u_lead_line (
                .clk          (core_clk),
                .rst_n        (core_rst_n),
                .hit          (hit[c]),
                .front_valid  (lead_front),
                .front_code   (lead_code),
                .second_valid (),
                .second_code  ()
            );

            tdc_line #(
                .TRAIL (1)
            ) u_trail_line (
                .clk          (core_clk),
                .rst_n        (core_rst_n),
                .hit          (hit[c]),
                .front_valid  (trail_front),
                .front_code   (trail_code),
                .second_valid (second_front),
                .second_code  (second_code)
            );

            channel_frontend u_frontend (
                .clk                 (core_clk),
                .rst_n               (core_rst_n),
                .lead_valid          (lead_front),
                .lead_code           (lead_code),
                .trail_valid         (trail_front),
                .trail_code          (trail_code),
                .second_valid        (second_front),
                .second_code         (second_code),
                .stamp               (stamp),
                .accept              (accept[c]),
                .closing             (closing),
                .window_open         (window_open),
                .fire_stamp          (fire_stamp),
                .calibrating         (calibrating),
                .clear_counters      (clear_counters),
                .push                (push),
                .event_data          (channel_event),
                .event_open          (event_open[c]),
                .lead_drop_count     (lead_drop_count[c * 16 +: 16]),
                .orphan_trail_count  (orphan_trail_count[c * 16 +: 16]),
                .window_reject_count (window_reject_count[c * 16 +: 16])
            );

            event_fifo #(
                .DEPTH (EVENT_FIFO_DEPTH)
            ) u_fifo (
                .clk            (core_clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .clear_counters (clear_counters),
                .push           (push),
                .push_data      (channel_event),
                .pop            (pop[c]),
                .head           (head[c * 38 +: 38]),
                .not_empty      (not_empty[c]),
                .overflow_count (overflow_count[c * 16 +: 16])
            );

            // Give the side port to the engine during calibration, else to readout and sweeps
            assign side_request = calibrating ? calibration_side_request & (calibration_side_channel == CHANNEL) : acquisition_side_request[c];
            assign side_bin = calibrating ? calibration_side_bin : acquisition_side_bin;

            histogram_bank u_bank (
                .clk             (core_clk),
                .rst_n           (core_rst_n),
                .scan_en         (scan_en),
                .inc_valid       (increment_valid[c]),
                .inc_bin         (increment_bin),
                .side_request    (side_request),
                .side_bin        (side_bin),
                .side_grant      (side_grant[c]),
                .side_data_valid (side_data_valid[c]),
                .side_data       (side_data[c * 16 +: 16]),
                .clear_pending   (clear_pending)
            );
        end
    endgenerate

    // Arbiter
    wire        event_valid;
    wire [2:0]  event_channel;
    wire [37:0] event_data;

    event_arbiter u_arbiter (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .grant_enable  (grant_enable),
        .not_empty     (not_empty),
        .head          (head),
        .pop           (pop),
        .event_valid   (event_valid),
        .event_channel (event_channel),
        .event_data    (event_data)
    );

    // Correction pipeline and tables
    wire [7:0]  lead_valid;
    wire [7:0]  trail_valid;
    wire [7:0]  walk_valid;
    wire [15:0] line_done;
    wire        count_valid;
    wire [3:0]  count_line;
    wire        calibration_write;
    wire        calibration_trail;
    wire [8:0]  calibration_address;
    wire [15:0] calibration_data;
    wire        table_request;
    wire        table_write;
    wire [1:0]  table_select;
    wire [8:0]  table_address;
    wire [31:0] table_data;
    wire        table_read_valid;
    wire [31:0] table_read_data;

    correction_pipeline u_correction (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .event_valid         (event_valid),
        .event_channel       (event_channel),
        .event_data          (event_data),
        .frame_active        (frame_active),
        .calibrating         (calibrating),
        .clear_counters      (clear_counters),
        .period_ps           (period_ps),
        .walk_base           (walk_base),
        .walk_shift          (walk_shift),
        .laser_offset_ps     (laser_offset_ps),
        .window_start        (window_start),
        .bin_shift           (bin_shift),
        .line_done           (line_done),
        .count_valid         (count_valid),
        .count_line          (count_line),
        .calibration_write   (calibration_write),
        .calibration_trail   (calibration_trail),
        .calibration_address (calibration_address),
        .calibration_data    (calibration_data),
        .host_request        (table_request),
        .host_write          (table_write),
        .host_table          (table_select),
        .host_address        (table_address),
        .host_write_data     (table_data),
        .host_read_valid     (table_read_valid),
        .host_read_data      (table_read_data),
        .lead_valid          (lead_valid),
        .trail_valid         (trail_valid),
        .walk_valid          (walk_valid),
        .increment_valid     (increment_valid),
        .increment_bin       (increment_bin),
        .out_of_range_count  (out_of_range_count)
    );

    // Calibration engine
    wire        calibration_go;
    wire        calibration_abort;
    wire        calibration_accepting;
    wire        calibration_finished;
    wire        calibration_timed_out;
    wire        calibration_aborted;
    wire [15:0] calibration_incomplete;

    calibration_engine #(
        .EVENT_FIFO_DEPTH (EVENT_FIFO_DEPTH)
    ) u_calibration (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .start           (calibration_go),
        .abort_request   (calibration_abort),
        .channel_enable  (channel_enable),
        .log2_hits       (cal_log2_hits),
        .timeout         (cal_timeout),
        .period_ps       (period_ps),
        .accepting       (calibration_accepting),
        .finished        (calibration_finished),
        .timed_out       (calibration_timed_out),
        .aborted         (calibration_aborted),
        .incomplete      (calibration_incomplete),
        .count_valid     (count_valid),
        .count_line      (count_line),
        .line_done       (line_done),
        .side_request    (calibration_side_request),
        .side_channel    (calibration_side_channel),
        .side_bin        (calibration_side_bin),
        .side_grant      (side_grant[calibration_side_channel]),
        .side_data_valid (side_data_valid[calibration_side_channel]),
        .side_data       (side_data[{calibration_side_channel, 4'd0} +: 16]),
        .table_write     (calibration_write),
        .table_trail     (calibration_trail),
        .table_address   (calibration_address),
        .table_data      (calibration_data)
    );

    // Acquisition control
    wire        frame_start;
    wire        calibration_start;
    wire        frame_abort;
    wire        start_refused;
    wire [15:0] shots_taken;
    wire [15:0] shot_ignored_count;
    wire        histogram_valid;
    wire        histogram_ready;
    wire [15:0] histogram_data;
    wire        histogram_last;

    acquisition_control #(
        .EVENT_FIFO_DEPTH (EVENT_FIFO_DEPTH)
    ) u_acquisition (
        .clk                   (core_clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .shot_sync             (shot_sync),
        .channel_enable        (channel_enable),
        .laser_enable          (laser_enable),
        .fire_cycles           (fire_cycles),
        .shots_per_frame       (shots_per_frame),
        .range_cycles          (range_cycles),
        .lead_valid            (lead_valid),
        .trail_valid           (trail_valid),
        .walk_valid            (walk_valid),
        .frame_start           (frame_start),
        .calibration_start     (calibration_start),
        .frame_abort           (frame_abort),
        .start_refused         (start_refused),
        .calibration_go        (calibration_go),
        .calibration_accepting (calibration_accepting),
        .calibration_finished  (calibration_finished),
        .stamp                 (stamp),
        .event_open            (event_open),
        .accept                (accept),
        .closing               (closing),
        .window_open           (window_open),
        .fire_stamp            (fire_stamp),
        .clear_counters        (clear_counters),
        .grant_enable          (grant_enable),
        .idle                  (idle),
        .running               (running),
        .readout               (readout),
        .calibrating           (calibrating),
        .clearing              (clearing),
        .frame_active          (frame_active),
        .laser_fire            (laser_fire),
        .laser_en              (laser_en),
        .frame_done            (frame_done),
        .side_request          (acquisition_side_request),
        .side_bin              (acquisition_side_bin),
        .side_grant            (side_grant),
        .side_data             (side_data),
        .clear_pending         (clear_pending),
        .overflow_count        (overflow_count),
        .lead_drop_count       (lead_drop_count),
        .orphan_trail_count    (orphan_trail_count),
        .out_of_range_count    (out_of_range_count),
        .window_reject_count   (window_reject_count),
        .word_valid            (histogram_valid),
        .word_ready            (histogram_ready),
        .word_data             (histogram_data),
        .word_last             (histogram_last),
        .shots_taken           (shots_taken),
        .shot_ignored_count    (shot_ignored_count)
    );

    // Downlink
    wire        command_valid;
    wire        command_ready;
    wire [7:0]  command_opcode;
    wire [7:0]  command_table;
    wire [15:0] command_address;
    wire [31:0] command_data;
    wire [15:0] packet_error_count;
    wire [15:0] packet_overflow_count;
    wire        clear_link_errors;

    link_rx u_link_rx (
        .link_clk              (link_clk),
        .link_rst_n            (link_rst_n),
        .dl_data               (dl_data),
        .dl_frame              (dl_frame),
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_n),
        .command_valid         (command_valid),
        .command_ready         (command_ready),
        .command_opcode        (command_opcode),
        .command_table         (command_table),
        .command_address       (command_address),
        .command_data          (command_data),
        .packet_error_count    (packet_error_count),
        .packet_overflow_count (packet_overflow_count),
        .clear_link_errors     (clear_link_errors)
    );

    // Registers
    wire        readback_valid;
    wire        readback_ready;
    wire [15:0] readback_data;
    wire        readback_last;

    register_file u_registers (
        .clk                    (core_clk),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .command_valid          (command_valid),
        .command_ready          (command_ready),
        .command_opcode         (command_opcode),
        .command_table          (command_table),
        .command_address        (command_address),
        .command_data           (command_data),
        .packet_error_count     (packet_error_count),
        .packet_overflow_count  (packet_overflow_count),
        .clear_link_errors      (clear_link_errors),
        .idle                   (idle),
        .running                (running),
        .readout                (readout),
        .calibrating            (calibrating),
        .clearing               (clearing),
        .lead_valid             (lead_valid),
        .trail_valid            (trail_valid),
        .walk_valid             (walk_valid),
        .calibration_incomplete (calibration_incomplete),
        .shots_taken            (shots_taken),
        .shot_ignored_count     (shot_ignored_count),
        .start_refused          (start_refused),
        .calibration_timed_out  (calibration_timed_out),
        .calibration_aborted    (calibration_aborted),
        .frame_start            (frame_start),
        .calibration_start      (calibration_start),
        .calibration_abort      (calibration_abort),
        .frame_abort            (frame_abort),
        .channel_enable         (channel_enable),
        .laser_enable           (laser_enable),
        .fire_cycles            (fire_cycles),
        .shots_per_frame        (shots_per_frame),
        .range_cycles           (range_cycles),
        .period_ps              (period_ps),
        .laser_offset_ps        (laser_offset_ps),
        .window_start           (window_start),
        .bin_shift              (bin_shift),
        .walk_base              (walk_base),
        .walk_shift             (walk_shift),
        .cal_log2_hits          (cal_log2_hits),
        .cal_timeout            (cal_timeout),
        .table_request          (table_request),
        .table_write            (table_write),
        .table_select           (table_select),
        .table_address          (table_address),
        .table_data             (table_data),
        .table_read_valid       (table_read_valid),
        .table_read_data        (table_read_data),
        .word_valid             (readback_valid),
        .word_ready             (readback_ready),
        .word_data              (readback_data),
        .word_last              (readback_last)
    );

    // Share the uplink between frame sources; a frame owns it until its last word
    wire        link_ready;
    wire        link_word_ready;
    reg         frame_owned;
    reg         frame_readback;

    wire        choose_readback = frame_owned ? frame_readback : readback_valid;
    wire        source_valid = choose_readback ? readback_valid : histogram_valid;
    wire [15:0] source_data = choose_readback ? readback_data : histogram_data;
    wire        source_last = choose_readback ? readback_last : histogram_last;
    wire        link_word_valid = source_valid & link_ready;
    wire        word_taken = link_word_valid & link_word_ready;

    assign readback_ready = choose_readback & link_word_ready & link_ready;
    assign histogram_ready = ~choose_readback & link_word_ready & link_ready;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_owned <= 1'b0;
            frame_readback <= 1'b0;
        end else if (word_taken) begin
            frame_owned <= ~source_last;
            frame_readback <= choose_readback;
        end
    end

    // Uplink
    link_tx u_link_tx (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .word_valid (link_word_valid),
        .word_ready (link_word_ready),
        .word_data  (source_data),
        .word_last  (source_last),
        .link_ready (link_ready),
        .link_clk   (link_clk),
        .link_rst_n (link_rst_n),
        .ul_data    (ul_data),
        .ul_frame   (ul_frame),
        .ul_clk     (ul_clk)
    );

endmodule
