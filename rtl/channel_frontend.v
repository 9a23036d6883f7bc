// Channel event pairing

module channel_frontend (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lead_valid,
    input  wire [5:0]  lead_code,
    input  wire        trail_valid,
    input  wire [5:0]  trail_code,
    input  wire        second_valid,
    input  wire [5:0]  second_code,
    input  wire [15:0] stamp,
    input  wire        accept,
    input  wire        closing,
    input  wire        window_open,
    input  wire [15:0] fire_stamp,
    input  wire        calibrating,
    input  wire        clear_counters,
    output reg         push,
    output reg  [37:0] event_data,
    output wire        event_open,
    output reg  [15:0] lead_drop_count,
    output reg  [15:0] orphan_trail_count,
    output reg  [15:0] window_reject_count
);

    localparam [15:0] COUNT_MAX = 16'hFFFF;
    localparam [9:0]  WIDTH_MAX = 10'd1023;
    localparam [5:0]  NO_FRONT = 6'd63;

    reg        open;
    reg [15:0] open_stamp;
    reg [15:0] open_coarse;
    reg [5:0]  open_fine;
    reg        close_held;

    assign event_open = open;

    // A held close owns this cycle's push and ends the open event first
    wire open_now = open & ~close_held;

    // Take a trail that lies nearer the input than a new lead, since it came after that lead
    wire trail_present = trail_code != NO_FRONT;
    wire trail_after_lead = lead_valid & trail_present & (trail_code < lead_code);
    wire trail_new = trail_valid | trail_after_lead;

    // Classify the fronts of this cycle. After the last window a waiting event still takes its trail.
    wire waiting = closing & open_now & ~accept;
    wire trail_enable = accept | waiting;
    wire lead_seen = lead_valid & accept;
    wire lead_in_window = calibrating | window_open;
    wire lead_take = lead_seen & lead_in_window;
    wire lead_reject = lead_seen & ~lead_in_window;
    wire older_seen = second_valid & trail_enable;
    wire newer_seen = trail_new & trail_enable;

    // Resolve the older of two trails first, with the lead if the lead came before it
    wire lead_before_older = lead_take & older_seen & (lead_code > second_code);
    wire older_close = older_seen & ~lead_before_older & open_now;
    wire older_orphan = older_seen & ~lead_before_older & ~open_now;
    wire older_drop = lead_before_older & open_now;
    wire older_push = older_close | lead_before_older;
    wire open_middle = older_seen ? 1'b0 : open_now;

    // Then the nearer trail and a lead not yet taken, in the order of their codes
    wire lead_later = lead_take & ~lead_before_older;
    wire trail_older = trail_code > lead_code;
    wire trail_first = newer_seen & (~lead_later | trail_older);
    wire trail_last = newer_seen & lead_later & ~trail_older;
    wire newer_close = trail_first & open_middle;
    wire newer_orphan = trail_first & ~open_middle;
    wire newer_drop = lead_later & open_middle & ~trail_first;
    wire newer_push = newer_close | trail_last;
    wire open_after = lead_later ? ~trail_last : (open_middle & ~trail_first);

    // When both trails close events in one cycle, push the nearer trail's event first and hold the older
    // one. Its lead stays in the open registers and its trail code in the line, so it goes a cycle later.
    // An event that new fronts close in that later cycle is lost with its lead.
    wire double_push = older_push & newer_push & ~close_held;
    wire push_next = close_held | older_push | newer_push;
    wire open_next = (accept | closing) & open_after;

    // Form the event fields: a stored lead or this cycle's, and the trail's code
    wire        use_older = close_held | (older_push & ~double_push);
    wire        instant = ~close_held & (double_push | (older_push ? lead_before_older : trail_last));
    wire [15:0] coarse = stamp - fire_stamp;
    wire [15:0] elapsed = stamp - open_stamp - {15'd0, close_held};
    wire [9:0]  width = (elapsed > {6'b0, WIDTH_MAX}) ? WIDTH_MAX : elapsed[9:0];
    wire [21:0] lead_part = instant ? {coarse, lead_code} : {open_coarse, open_fine};
    wire [5:0]  trail_part = use_older ? second_code : trail_code;
    wire [9:0]  width_part = instant ? 10'd0 : width;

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
        end else if (lead_take & ~double_push) begin
            open_stamp <= stamp;
            open_coarse <= coarse;
            open_fine <= lead_code;
        end
    end

    // Hold the older trail's event for one cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_held <= 1'b0;
        end else begin
            close_held <= double_push & (accept | closing);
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
        end else if (push_next) begin
            event_data <= {lead_part, trail_part, width_part};
        end
    end

    // Count dropped leads
    wire [2:0] drops = {2'b0, older_drop} + {2'b0, newer_drop} + {2'b0, close_held & older_push} + {2'b0, close_held & newer_push};
    wire [1:0] orphans = accept ? {1'b0, older_orphan} + {1'b0, newer_orphan} : 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_drop_count <= 16'b0;
        end else if (clear_counters) begin
            lead_drop_count <= 16'b0;
        end else if (drops != 3'd0) begin
            lead_drop_count <= (lead_drop_count > COUNT_MAX - {13'd0, drops}) ? COUNT_MAX : lead_drop_count + {13'd0, drops};
        end
    end

    // Count orphan trails
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            orphan_trail_count <= 16'b0;
        end else if (clear_counters) begin
            orphan_trail_count <= 16'b0;
        end else if (orphans != 2'd0) begin
            orphan_trail_count <= (orphan_trail_count > COUNT_MAX - {14'd0, orphans}) ? COUNT_MAX : orphan_trail_count + {14'd0, orphans};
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
