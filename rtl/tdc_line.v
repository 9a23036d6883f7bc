// Tapped delay line

module tdc_line #(
    parameter TRAIL = 0
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       hit,
    output reg        front_valid,
    output reg  [5:0] front_code,
    output wire       second_valid,
    output wire [5:0] second_code
);

    localparam [5:0] NO_FRONT = 6'd63;

    genvar k;
    genvar node;

    wire [63:0] line;
    wire [63:0] tap_input;

    reg  [63:0] sample;
    reg  [63:0] resample;

    // Chain taps from the hit input
    assign tap_input = {line[62:0], hit};

    generate
        for (k = 0; k < 64; k = k + 1) begin : tap
            wire delayed;

            sg13g2_dlygate4sd2_1 u_delay (
                .A (tap_input[k]),
                .X (delayed)
            );

            sg13g2_buf_1 u_buffer (
                .A (delayed),
                .X (line[k])
            );
        end
    endgenerate

    // Sample the line nodes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 64'b0;
        end else begin
            sample <= line;
        end
    end

    // Resample against metastability
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resample <= 64'b0;
        end else begin
            resample <= sample;
        end
    end

    // Invert the trail line so that both decoders look for a 1-to-0 front.
    // Node 64 reads as 0 after the inversion (1 on the raw trail line).
    wire [63:0] level;
    wire [64:0] extended;

    assign level = (TRAIL != 0) ? ~resample : resample;
    assign extended = {1'b0, level};

    // Mark fronts with a three-tap bubble window
    wire [63:0] marker;

    generate
        for (k = 0; k < 63; k = k + 1) begin : window
            assign marker[k] = extended[k] & ~extended[k + 1] & ~extended[k + 2];
        end
    endgenerate

    assign marker[63] = 1'b0;

    // Find the fronts nearest and deepest with binary trees.
    // Nodes are numbered as a heap: node n has children 2n and 2n+1, leaves 64..127.
    wire [127:1] found;
    wire [5:0]   nearest [1:127];
    wire [5:0]   deepest [1:127];

    generate
        for (k = 0; k < 64; k = k + 1) begin : leaf
            localparam [5:0] POSITION = k;

            assign found[64 + k] = marker[k];
            assign nearest[64 + k] = POSITION;
            assign deepest[64 + k] = POSITION;
        end

        for (node = 1; node < 64; node = node + 1) begin : branch
            assign found[node] = found[2 * node] | found[2 * node + 1];
            assign nearest[node] = found[2 * node] ? nearest[2 * node] : nearest[2 * node + 1];
            assign deepest[node] = found[2 * node + 1] ? deepest[2 * node + 1] : deepest[2 * node];
        end
    endgenerate

    // Report a front unless the previous sample held one at or nearer the input.
    // front_code keeps the previous sample's nearest front whether reported or not.
    // Code 63 stands for a sample without a front, so every marker is then nearer.
    wire entered;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_valid <= 1'b0;
            front_code <= NO_FRONT;
        end else begin
            front_valid <= found[1] & ((nearest[1] < front_code) | entered);
            front_code <= found[1] ? nearest[1] : NO_FRONT;
        end
    end

    generate
        if (TRAIL != 0) begin : second
            reg       input_level;
            reg       second_front;
            reg [5:0] second_position;

            // Note a trail that has passed node 0 since the previous sample. A second trail can follow the
            // first by less than one period and then lie deeper than the first did, so position alone misses it.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    input_level <= 1'b1;
                end else begin
                    input_level <= level[0];
                end
            end

            assign entered = level[0] & ~input_level;

            // Report the deepest front as well when a sample without fronts is followed by two.
            // Its code is held until the next such sample, since the channel may take it a cycle late.
            wire two_new = found[1] & (front_code == NO_FRONT) & (deepest[1] != nearest[1]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    second_front <= 1'b0;
                end else begin
                    second_front <= two_new;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    second_position <= NO_FRONT;
                end else if (two_new) begin
                    second_position <= deepest[1];
                end
            end

            assign second_valid = second_front;
            assign second_code = second_position;
        end else begin : single
            assign entered = 1'b0;
            assign second_valid = 1'b0;
            assign second_code = NO_FRONT;
        end
    endgenerate

endmodule
