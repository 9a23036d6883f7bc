// Reference model self-check
module tdc_model_check;
    import tdc_model_pkg::*;

    int failures = 0;

    task automatic expect_equal(string what, longint got, longint expected);
        if (got !== expected) begin
            failures++;
            $display("FAIL %s: got %0h, expected %0h", what, got, expected);
        end else
            $display("ok   %s = %0h", what, got);
    endtask

    initial begin
        byte_queue_t       bytes;
        word_queue_t       words;
        line_decoder       lead;
        line_decoder       trail;
        frontend_model     frontend;
        correction_config_t cfg;
        logic [15:0]       lead_table  [512];
        logic [15:0]       trail_table [512];
        logic [31:0]       walk_table  [256];
        int unsigned       counts      [64];
        logic [15:0]       entries     [64];
        event_t            ev;

        // Check the CRCs against their published check values
        bytes = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
        expect_equal("CRC-8 of 123456789", crc8(bytes), 8'hF4);
        expect_equal("CRC-32 of 123456789", crc32_bytes(bytes), 32'hFC891918);
        bytes = frame_start_packet();
        expect_equal("frame start CRC", bytes[1], 8'h1B);
        bytes = register_read_packet(REGISTER_ID);
        expect_equal("read ID CRC", bytes[2], 8'h2A);
        bytes = register_write_packet(REGISTER_CONTROL, 32'h1);
        expect_equal("calibration start CRC", bytes[6], 8'h4C);
        words = readback_frame(8'd0, 8'd0, 16'd0, CHIP_ID);
        expect_equal("ID readback CRC", {words[5], words[6]}, 32'h3B82DA49);
        expect_equal("ID readback good", frame_crc_good(words), 1);
        words[3] = words[3] ^ 16'h0100;
        expect_equal("corrupted readback good", frame_crc_good(words), 0);

        // Decode fronts, bubbles and whole pulses
        expect_equal("lead, nodes 0 to 2 high", decode_front(64'h7, 1'b0), 2);
        expect_equal("lead with a bubble", decode_front(64'hB, 1'b0), 3);
        expect_equal("lead, pulse inside line", decode_front(64'hF0, 1'b0), 7);
        expect_equal("trail, pulse inside line", decode_front(64'hF0, 1'b1), 3);
        expect_equal("trail, nodes 0 to 2 low", decode_front(~64'h7, 1'b1), 2);
        expect_equal("lead, line all high", decode_front(~64'h0, 1'b0), -1);
        expect_equal("lead, node 62 last high", decode_front(64'h7FFF_FFFF_FFFF_FFFF, 1'b0), 62);
        expect_equal("trail, line all low", decode_front(64'h0, 1'b1), -1);

        // Report a front once, and a newer one nearer the input
        lead = new(1'b0);
        expect_equal("first sample", lead.step(64'h1F), 4);
        expect_equal("same front deeper", lead.step(64'hFFFF_FFFF), -1);
        expect_equal("new front nearer", lead.step(64'h00FF_0000_0000_000F), 3);
        expect_equal("no front", lead.step(64'h0), -1);

        // Pair fronts, including both same-cycle orders
        frontend = new();
        frontend.step(10, -1, 16'd100, 1, 1, 0, 16'd90);
        frontend.step(-1, 20, 16'd103, 1, 1, 0, 16'd90);
        ev = frontend.pushed.pop_front();
        expect_equal("event", ev, {16'd10, 6'd10, 6'd20, 10'd3});
        frontend.step(30, 5, 16'd200, 1, 1, 0, 16'd190);
        ev = frontend.pushed.pop_front();
        expect_equal("younger trail, width 0", ev, {16'd10, 6'd30, 6'd5, 10'd0});
        frontend.step(40, -1, 16'd300, 1, 1, 0, 16'd290);
        frontend.step(20, 50, 16'd301, 1, 1, 0, 16'd290);
        ev = frontend.pushed.pop_front();
        expect_equal("older trail closes first", ev, {16'd10, 6'd40, 6'd50, 10'd1});
        frontend.step(-1, 60, 16'd2000, 1, 1, 0, 16'd290);
        ev = frontend.pushed.pop_front();
        expect_equal("width saturates", ev.width_cycles, 1023);
        frontend.step(-1, 60, 16'd2001, 1, 1, 0, 16'd290);
        frontend.step(5, -1, 16'd2002, 1, 0, 0, 16'd290);
        expect_equal("orphan trails", frontend.orphan_trail, 1);
        expect_equal("window rejects", frontend.window_reject, 1);
        frontend.step(5, -1, 16'd2003, 1, 1, 0, 16'd290);
        frontend.step(6, -1, 16'd2004, 1, 1, 0, 16'd290);
        expect_equal("lead drops", frontend.lead_drop, 1);

        // Correct an event, with both walk clamps
        foreach (lead_table[i]) lead_table[i] = 16'd0;
        foreach (trail_table[i]) trail_table[i] = 16'd0;
        foreach (walk_table[i]) walk_table[i] = 32'd0;
        lead_table[{3'd2, 6'd7}]  = 16'd100;
        trail_table[{3'd2, 6'd9}] = 16'd50;
        walk_table[{3'd2, 5'd31}] = {16'd1000, -16'sd512};
        walk_table[{3'd2, 5'd0}]  = {-16'sd20, 16'sd7};
        cfg = '{period_ps: 8511, walk_base_ps: 0, walk_shift: 8, laser_offset_ps: 0, window_start_ps: 0, bin_shift: 8};
        ev = {16'd10, 6'd7, 6'd9, 10'd3};
        expect_equal("bin above walk bin 31", correct_event(ev, 2, lead_table, trail_table, walk_table, cfg), 330);
        cfg.walk_base_ps = 30000;
        expect_equal("bin below walk_base", correct_event(ev, 2, lead_table, trail_table, walk_table, cfg), 332);
        cfg.window_start_ps = 85030;
        expect_equal("window start", correct_event(ev, 2, lead_table, trail_table, walk_table, cfg), 0);
        cfg.window_start_ps = 85031;
        expect_equal("before the window", correct_event(ev, 2, lead_table, trail_table, walk_table, cfg), -1);
        cfg.window_start_ps = -46041;
        expect_equal("bin 511", correct_event(ev, 2, lead_table, trail_table, walk_table, cfg), 511);
        cfg.window_start_ps = -46042;
        expect_equal("beyond bin 511", correct_event(ev, 2, lead_table, trail_table, walk_table, cfg), -1);

        // Build a table from a flat code density
        foreach (counts[k]) counts[k] = 64;
        build_line_table(counts, 12, 8511, entries);
        expect_equal("entry 0", entries[0], 66);
        expect_equal("entry 63", entries[63], 8444);

        if (failures == 0)
            $display("MODEL PASS");
        else
            $error("MODEL FAIL: %0d checks", failures);
        $finish;
    end
endmodule
