// Round-robin event arbiter

module event_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         grant_enable,
    input  wire [7:0]   not_empty,
    input  wire [303:0] head,
    output wire [7:0]   pop,
    output reg          event_valid,
    output reg  [2:0]   event_channel,
    output reg  [37:0]  event_data
);

    integer channel;

    reg [2:0] start;

    // Prefer requests at or above the start channel, then wrap to the lowest
    reg [7:0] upper;
    reg [2:0] upper_first;
    reg [2:0] lowest_first;

    always @(*) begin
        upper_first = 3'd0;
        lowest_first = 3'd0;
        for (channel = 7; channel >= 0; channel = channel - 1) begin
            upper[channel] = not_empty[channel] && (channel >= start);
            if (upper[channel]) begin
                upper_first = channel[2:0];
            end
            if (not_empty[channel]) begin
                lowest_first = channel[2:0];
            end
        end
    end

    wire       granted = grant_enable & (|not_empty);
    wire [2:0] chosen = (|upper) ? upper_first : lowest_first;

    assign pop = granted ? (8'd1 << chosen) : 8'd0;

    // Register the granted event
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= granted;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 3'd0;
            event_channel <= 3'd0;
            event_data <= 38'b0;
        end else if (granted) begin
            start <= chosen + 3'd1;
            event_channel <= chosen;
            event_data <= head[chosen * 38 +: 38];
        end
    end

endmodule
