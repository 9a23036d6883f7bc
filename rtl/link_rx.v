// Downlink receiver

module link_rx (
    input  wire        link_clk,
    input  wire        link_rst_n,
    input  wire [3:0]  dl_data,
    input  wire        dl_frame,
    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg         command_valid,
    input  wire        command_ready,
    output wire [7:0]  command_opcode,
    output wire [7:0]  command_table,
    output reg  [15:0] command_address,
    output reg  [31:0] command_data,
    output reg  [15:0] packet_error_count,
    output reg  [15:0] packet_overflow_count,
    input  wire        clear_link_errors
);

    // Pack a command as opcode[2:0], table[1:0], address[15:0] and data[31:0]
    localparam WORD_WIDTH = 53;
    localparam FIFO_DEPTH = 4;

    localparam [7:0] REGISTER_WRITE = 8'h01;
    localparam [7:0] REGISTER_READ = 8'h02;
    localparam [7:0] TABLE_WRITE = 8'h03;
    localparam [7:0] TABLE_READ = 8'h04;
    localparam [7:0] FRAME_START = 8'h05;

    function [7:0] crc8_next;
        input [7:0] state;
        input [7:0] data;
        integer bit_index;
        begin
            crc8_next = state;
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                if (crc8_next[7] ^ data[bit_index])
                    crc8_next = {crc8_next[6:0], 1'b0} ^ 8'h07;
                else
                    crc8_next = {crc8_next[6:0], 1'b0};
            end
        end
    endfunction

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    // Capture both nibbles of each byte at the pads
    wire [3:0] data_rise;
    wire [3:0] data_fall;
    wire       frame_rise;
    wire       frame_fall;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : data_capture
            ddr_input u_capture (
                .clk    (link_clk),
                .rst_n  (link_rst_n),
                .d      (dl_data[lane]),
                .rise_q (data_rise[lane]),
                .fall_q (data_fall[lane])
            );
        end
    endgenerate

    ddr_input u_frame_capture (
        .clk    (link_clk),
        .rst_n  (link_rst_n),
        .d      (dl_frame),
        .rise_q (frame_rise),
        .fall_q (frame_fall)
    );

    // Align the high nibble with the low nibble that follows it
    reg [3:0] high_nibble;
    reg       high_frame;

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            high_nibble <= 4'h0;
            high_frame <= 1'b0;
        end else begin
            high_nibble <= data_fall;
            high_frame <= frame_fall;
        end
    end

    wire [7:0] slot_byte = {high_nibble, data_rise};
    wire       slot_active = high_frame | frame_rise;
    wire       slot_split = high_frame ^ frame_rise;

    // See the core reset from the link domain
    wire core_running;

    synchronizer #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk   (link_clk),
        .rst_n (link_rst_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    // Track the packet
    reg        in_packet;
    reg [3:0]  byte_count;
    reg [7:0]  crc;
    reg [7:0]  opcode;
    reg [7:0]  first_field;
    reg [15:0] index;
    reg [39:0] tail;
    reg        split_seen;
    reg        core_reset_seen;

    wire packet_start = slot_active && !in_packet;
    wire packet_continue = slot_active && in_packet;
    wire packet_end = !slot_active && in_packet;

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n)
            in_packet <= 1'b0;
        else if (packet_start)
            in_packet <= 1'b1;
        else if (packet_end)
            in_packet <= 1'b0;
    end

    // Count the bytes and run the CRC
    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            byte_count <= 4'd0;
            crc <= 8'h00;
            split_seen <= 1'b0;
            core_reset_seen <= 1'b0;
        end else if (packet_start) begin
            byte_count <= 4'd1;
            crc <= crc8_next(8'h00, slot_byte);
            split_seen <= slot_split;
            core_reset_seen <= !core_running;
        end else if (packet_continue) begin
            if (byte_count != 4'd15)
                byte_count <= byte_count + 4'd1;
            crc <= crc8_next(crc, slot_byte);
            split_seen <= split_seen | slot_split;
            core_reset_seen <= core_reset_seen | !core_running;
        end
    end

    // Keep the fields by position, and the last five bytes for the data and CRC
    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            opcode <= 8'h00;
            first_field <= 8'h00;
            index <= 16'h0000;
            tail <= 40'h0;
        end else if (packet_start) begin
            opcode <= slot_byte;
            tail <= {tail[31:0], slot_byte};
        end else if (packet_continue) begin
            if (byte_count == 4'd1)
                first_field <= slot_byte;
            if (byte_count == 4'd2)
                index[15:8] <= slot_byte;
            if (byte_count == 4'd3)
                index[7:0] <= slot_byte;
            tail <= {tail[31:0], slot_byte};
        end
    end

    // Check the packet
    reg [3:0] expected_length;

    always @(*) begin
        case (opcode)
            REGISTER_WRITE: expected_length = 4'd7;
            REGISTER_READ:  expected_length = 4'd3;
            TABLE_WRITE:    expected_length = 4'd9;
            TABLE_READ:     expected_length = 4'd5;
            FRAME_START:    expected_length = 4'd2;
            default:        expected_length = 4'd0;
        endcase
    end

    wire register_command = opcode == REGISTER_WRITE || opcode == REGISTER_READ;
    wire table_command = opcode == TABLE_WRITE || opcode == TABLE_READ;
    wire data_command = opcode == REGISTER_WRITE || opcode == TABLE_WRITE;
    wire table_valid = !table_command || first_field < 8'd3;
    wire length_valid = expected_length != 4'd0 && byte_count == expected_length;
    wire packet_good = length_valid && table_valid && !split_seen && crc == 8'h00;

    wire [1:0]  word_table = table_command ? first_field[1:0] : 2'd0;
    wire [15:0] word_address = table_command ? index : register_command ? {8'h00, first_field} : 16'h0000;
    wire [31:0] word_data = data_command ? tail[39:8] : 32'h0;

    // Drop the packet silently if the core was in reset at any time while it arrived. The core reset
    // synchronizer reads 0 for two cycles after the link reset ends, so a packet already running then is dropped too.
    wire packet_counted = packet_end && !core_reset_seen && core_running;
    wire write_valid = packet_counted && packet_good;
    wire [WORD_WIDTH-1:0] write_word = {opcode[2:0], word_table, word_address, word_data};

    // Cross to the core
    wire                  fifo_ready;
    wire                  fifo_valid;
    wire [WORD_WIDTH-1:0] fifo_word;

    cdc_fifo #(
        .WIDTH (WORD_WIDTH),
        .DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .wr_clk   (link_clk),
        .wr_rst_n (link_rst_n),
        .wr_valid (write_valid),
        .wr_data  (write_word),
        .wr_ready (fifo_ready),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_n),
        .rd_valid (fifo_valid),
        .rd_data  (fifo_word),
        .rd_ready (command_ready)
    );

    // Count dropped packets in Gray code for the crossing
    wire error_event = packet_counted && !packet_good;
    wire overflow_event = write_valid && !fifo_ready;

    reg  [3:0] error_events;
    reg  [3:0] error_events_gray;
    reg  [3:0] overflow_events;
    reg  [3:0] overflow_events_gray;
    wire [3:0] error_events_next = error_events + 4'd1;
    wire [3:0] overflow_events_next = overflow_events + 4'd1;

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            error_events <= 4'd0;
            error_events_gray <= 4'd0;
        end else if (error_event) begin
            error_events <= error_events_next;
            error_events_gray <= error_events_next ^ (error_events_next >> 1);
        end
    end

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            overflow_events <= 4'd0;
            overflow_events_gray <= 4'd0;
        end else if (overflow_event) begin
            overflow_events <= overflow_events_next;
            overflow_events_gray <= overflow_events_next ^ (overflow_events_next >> 1);
        end
    end

    // Events are at least two link cycles apart and the core clock is never the slower one,
    // so a synchronized count moves by at most one step between core samples
    wire [3:0] error_events_seen_gray;
    wire [3:0] overflow_events_seen_gray;

    synchronizer #(
        .WIDTH (4)
    ) u_error_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (error_events_gray),
        .q     (error_events_seen_gray)
    );

    synchronizer #(
        .WIDTH (4)
    ) u_overflow_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (overflow_events_gray),
        .q     (overflow_events_seen_gray)
    );

    // Add the new events to the saturating counts
    reg  [3:0]  error_events_taken;
    reg  [3:0]  overflow_events_taken;
    wire [3:0]  error_events_seen = gray_to_binary(error_events_seen_gray);
    wire [3:0]  overflow_events_seen = gray_to_binary(overflow_events_seen_gray);
    wire [3:0]  error_increment = error_events_seen - error_events_taken;
    wire [3:0]  overflow_increment = overflow_events_seen - overflow_events_taken;
    wire [16:0] error_sum = {1'b0, packet_error_count} + {13'd0, error_increment};
    wire [16:0] overflow_sum = {1'b0, packet_overflow_count} + {13'd0, overflow_increment};

    // A clear keeps the events that arrive in its own cycle
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            error_events_taken <= 4'd0;
            overflow_events_taken <= 4'd0;
            packet_error_count <= 16'h0000;
            packet_overflow_count <= 16'h0000;
        end else begin
            error_events_taken <= error_events_seen;
            overflow_events_taken <= overflow_events_seen;
            if (clear_link_errors)
                packet_error_count <= {12'h000, error_increment};
            else if (error_sum[16])
                packet_error_count <= 16'hFFFF;
            else
                packet_error_count <= error_sum[15:0];
            if (clear_link_errors)
                packet_overflow_count <= {12'h000, overflow_increment};
            else if (overflow_sum[16])
                packet_overflow_count <= 16'hFFFF;
            else
                packet_overflow_count <= overflow_sum[15:0];
        end
    end

    // Register the command for the core
    reg [2:0] opcode_code;
    reg [1:0] table_code;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_valid <= 1'b0;
            opcode_code <= 3'd0;
            table_code <= 2'd0;
            command_address <= 16'h0000;
            command_data <= 32'h0;
        end else begin
            command_valid <= fifo_valid && command_ready;
            if (fifo_valid && command_ready) begin
                opcode_code <= fifo_word[52:50];
                table_code <= fifo_word[49:48];
                command_address <= fifo_word[47:32];
                command_data <= fifo_word[31:0];
            end
        end
    end

    assign command_opcode = {5'd0, opcode_code};
    assign command_table = {6'd0, table_code};

endmodule
