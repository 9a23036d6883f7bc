// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;
  localparam int CHAINS = 4;
  localparam int COMPARED = 256;
  localparam realtime PERIOD = 40.0;
  localparam realtime DRIVE = 30.0;

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [7:0] ul_data;
  wire laser_fire, laser_en, frame_done, ul_clk, ul_frame;

  tdc_chip dut (
    .hit(8'h00),
    .laser_fire(laser_fire),
    .laser_en(laser_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_clk(core_clk),
    .rst_n(1'b1),
    .shot_sync(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .frame_done(frame_done),
    .ul_data(ul_data),
    .ul_clk(ul_clk),
    .ul_frame(ul_frame),
    .dl_data(4'h0),
    .dl_clk(1'b0),
    .dl_frame(1'b0)
  );

  int length [CHAINS];
  int longest;
  int seed;
  logic sent [CHAINS][$];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failed;

  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan_shift: FAIL, no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("scan_shift: chains of %0d, %0d, %0d and %0d flops, %0d bits compared on each",
             length[0], length[1], length[2], length[3], COMPARED);

    // Shift in the low phase of the clock, so that a chain that begins with falling-edge flops
    // takes its first bit at the next falling edge and every chain delays by its flop count
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(posedge core_clk);
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int back;
        back = cycle - length[chain];
        if (back >= 0 && back < COMPARED) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] == 1)
              $display("scan_shift: chain %0d gives %b in cycle %0d", chain, scan_out[chain], cycle);
          end else if (scan_out[chain] !== sent[chain][back]) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1)
              $display("scan_shift: chain %0d gives %b in cycle %0d, where %b went in %0d cycles before",
                       chain, scan_out[chain], cycle, sent[chain][back], length[chain]);
          end
        end
        scan_in[chain] = 1'($urandom());
        sent[chain].push_back(scan_in[chain]);
      end
      if (cycle % 500 == 0) $display("scan_shift: cycle %0d of %0d", cycle, longest + COMPARED);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops: %0d mismatches, %0d unknown of %0d bits",
               chain, length[chain], mismatches[chain], unknowns[chain], COMPARED);
      if (mismatches[chain] + unknowns[chain] > 0) failed++;
    end
    if (failed == 0) $display("scan_shift: PASS");
    else $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end
endmodule
