// Channel event pairing

module channel_frontend (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lead_valid,
    input  wire [5:0]  lead_code,
    input  wire        trail_valid,
    input  wire [5:0]  trail_code,
    input  wire [15:0] stamp,
    input  wire        accept,
    input  wire        window_open,
    input  wire [15:0] fire_stamp,
    input  wire        calibrating,
    input  wire        clear_counters,
    output reg         push,
    output reg  [37:0] event_data,
    output reg  [15:0] lead_drop_count,
    output reg  [15:0] orphan_trail_count,
    output reg  [15:0] window_reject_count
);

    localparam [15:0] COUNT_MAX = 16'hFFFF;
    localparam [9:0]  WIDTH_MAX = 10'd1023;

    reg        open;
    reg [15:0] open_stamp;
    reg [15:0] open_coarse;
    reg [5:0]  open_fine;

    // Classify the fronts of this cycle
    wire lead_seen = lead_valid & accept;
    wire trail_seen = trail_valid & accept;
    wire lead_in_window = calibrating | window_open;
    wire lead_take = lead_seen & lead_in_window;
    wire lead_reject = lead_seen & ~lead_in_window;

    // Order a trail reported with a lead, since the deeper front came first
    wire trail_older = trail_code > lead_code;
    wire trail_first = trail_seen & (~lead_take | trail_older);
    wire trail_last = trail_seen & lead_take & ~trail_older;

    // Resolve the open event
    wire close_open = trail_first & open;
    wire orphan = trail_first & ~open;
    wire drop = lead_take & open & ~trail_first;
    wire push_next = close_open | trail_last;
    wire open_next = accept & (lead_take ? ~trail_last : (open & ~trail_first));

    // Form the event fields
    wire [15:0] coarse = stamp - fire_stamp;
    wire [15:0] elapsed = stamp - open_stamp;
    wire [9:0]  width = (elapsed > {6'b0, WIDTH_MAX}) ? WIDTH_MAX : elapsed[9:0];
    wire [37:0] closed_event = {open_coarse, open_fine, trail_code, width};
    wire [37:0] instant_event = {coarse, lead_code, trail_code, 10'd0};

    // Track the open lead
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
        end else begin
            open <= open_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_stamp <= 16'b0;
            open_coarse <= 16'b0;
            open_fine <= 6'b0;
        end else if (lead_take) begin
            open_stamp <= stamp;
            open_coarse <= coarse;
            open_fine <= lead_code;
        end
    end

    // Register the pushed event
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push <= 1'b0;
        end else begin
            push <= push_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_data <= 38'b0;
        end else if (trail_last) begin
            event_data <= instant_event;
        end else if (close_open) begin
            event_data <= closed_event;
        end
    end

    // Count dropped leads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_drop_count <= 16'b0;
        end else if (clear_counters) begin
            lead_drop_count <= 16'b0;
        end else if (drop && lead_drop_count != COUNT_MAX) begin
            lead_drop_count <= lead_drop_count + 16'd1;
        end
    end

    // Count orphan trails
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            orphan_trail_count <= 16'b0;
        end else if (clear_counters) begin
            orphan_trail_count <= 16'b0;
        end else if (orphan && orphan_trail_count != COUNT_MAX) begin
            orphan_trail_count <= orphan_trail_count + 16'd1;
        end
    end

    // Count leads outside the shot window
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_reject_count <= 16'b0;
        end else if (clear_counters) begin
            window_reject_count <= 16'b0;
        end else if (lead_reject && window_reject_count != COUNT_MAX) begin
            window_reject_count <= window_reject_count + 16'd1;
        end
    end

endmodule
