// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;
    logic [7:0] hit       = 8'h0;
    logic [3:0] scan_in   = 4'h0;
    logic [3:0] dl_data   = 4'h0;
    logic       core_clk  = 1'b0;
    logic       dl_clk    = 1'b0;
    logic       dl_frame  = 1'b0;
    logic       shot_sync = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en   = 1'b0;
    logic       rst_n;
    wire        laser_fire;
    wire        laser_en;
    wire        frame_done;
    wire  [7:0] ul_data;
    wire        ul_clk;
    wire        ul_frame;
    wire  [3:0] scan_out;
    int         unknown = 0;

    tdc_chip dut (
        .hit        (hit),
        .laser_fire (laser_fire),
        .laser_en   (laser_en),
        .scan_in    (scan_in),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .shot_sync  (shot_sync),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .frame_done (frame_done),
        .ul_data    (ul_data),
        .ul_clk     (ul_clk),
        .ul_frame   (ul_frame),
        .dl_data    (dl_data),
        .dl_clk     (dl_clk),
        .dl_frame   (dl_frame),
        .scan_out   (scan_out)
    );

    always #4.255ns core_clk = ~core_clk;
    always #10ns dl_clk = ~dl_clk;

    // Look at every control output on each core edge after the reset
    task automatic check_outputs(string when);
        logic [10:0] outputs = {laser_fire, laser_en, frame_done, ul_frame, ul_clk, scan_out, 2'b00};
        if ($isunknown(outputs)) begin
            unknown++;
            if (unknown <= 5)
                $display("[%0t] %s: laser_fire %b laser_en %b frame_done %b ul_frame %b ul_clk %b scan_out %b", $time,
                         when, laser_fire, laser_en, frame_done, ul_frame, ul_clk, scan_out);
        end
    endtask

    initial begin
        // Hold the reset for the minimum 100 ns, or leave it floating with +undriven_reset
        if ($test$plusargs("undriven_reset"))
            rst_n = 1'bz;
        else
            rst_n = 1'b0;
        $display("[%0t] reset check: rst_n %b for 100 ns", $time, rst_n);
        #100ns;
        if (!$test$plusargs("undriven_reset"))
            rst_n = 1'b1;
        $display("[%0t] reset check: released, checking outputs for 6 us", $time);
        repeat (700) begin
            @(posedge core_clk);
            #1ns;
            check_outputs("after reset");
        end
        if (unknown == 0)
            $display("RESET CHECK PASS: no control output unknown after reset");
        else
            $error("RESET CHECK FAIL: control outputs unknown in %0d of 700 cycles", unknown);
        $finish;
    end
endmodule
