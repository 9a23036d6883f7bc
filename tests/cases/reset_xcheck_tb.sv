// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

    reg        core_clk = 1'b0;
    reg        dl_clk = 1'b0;
    reg        rst_n;
    reg  [7:0] hit = 8'd0;
    wire       laser_fire;
    wire       laser_en;
    wire       frame_done;
    wire [7:0] ul_data;
    wire       ul_clk;
    wire       ul_frame;
    wire [3:0] scan_out;
    integer    cycle;
    integer    unknown;

    tdc_chip dut (
        .hit        (hit),
        .laser_fire (laser_fire),
        .laser_en   (laser_en),
        .scan_in    (4'd0),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .shot_sync  (1'b0),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .frame_done (frame_done),
        .ul_data    (ul_data),
        .ul_clk     (ul_clk),
        .ul_frame   (ul_frame),
        .dl_data    (4'd0),
        .dl_clk     (dl_clk),
        .dl_frame   (1'b0),
        .scan_out   (scan_out)
    );

    always #4.255 core_clk = ~core_clk;
    always #10.0 dl_clk = ~dl_clk;

    // Hold reset for its minimum length, or leave it unknown for the fault run
    initial begin
        unknown = 0;
        if ($test$plusargs("no_reset")) begin
            rst_n = 1'bx;
            $display("reset_xcheck: rst_n left unknown");
        end else begin
            rst_n = 1'b1;
            #5;
            rst_n = 1'b0;
            #100;
            rst_n = 1'b1;
            $display("reset_xcheck: rst_n low for 100 ns");
        end

        // Check the control outputs every cycle from 20 cycles after reset until past the bank sweep
        repeat (20) @(posedge core_clk);
        for (cycle = 0; cycle < 700; cycle = cycle + 1) begin
            @(negedge core_clk);
            if ($isunknown({laser_fire, laser_en, frame_done, ul_frame, ul_clk, scan_out})) begin
                if (unknown < 5) begin
                    $display("reset_xcheck: cycle %0d unknown control output: laser_fire %b laser_en %b frame_done %b ul_frame %b ul_clk %b scan_out %b",
                             cycle, laser_fire, laser_en, frame_done, ul_frame, ul_clk, scan_out);
                end
                unknown = unknown + 1;
            end
        end
        if (unknown == 0) begin
            $display("reset_xcheck: PASS");
        end else begin
            $display("reset_xcheck: FAIL, %0d cycles with an unknown control output", unknown);
        end
        $finish;
    end

endmodule
