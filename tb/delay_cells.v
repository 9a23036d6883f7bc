// Delay line cell models
`timescale 1ns/1ps

// Each line tap (tap[k].u_delay followed by tap[k].u_buffer) is a transport
// delay of 167 ps rising and 180 ps falling at the fast corner, 390 ps and
// 425 ps at the slow one, chosen by +tap_corner=slow or by a test name that
// ends in _slow (+test=line_slow). Every other instance of these
// cells, such as a buffer that repair inserts, is a zero-delay buffer like the
// kit's own model.
//
// A delay inside each cell, or any process that watches a cell's input,
// costs the simulator work at every evaluation of the design, so the cells
// hold neither. One scheduler in delay_cell_sim_pkg drives their outputs,
// and each cell reports its input only when report_count changes. Its probe
// finds which tap drives which, the first tap of each chain records the time
// of every input change, and every tap output is computed from those times.
// The testbench must run delay_cell_sim_pkg::scheduler::probe() once at time
// zero, increment report_count with a non-blocking assignment whenever it
// changes an input that feeds a line, and call sample_update(t) just before
// every clock edge at time t. Tap outputs are then exact at every edge, which
// is all that the line's sample flops see, and only change there.
package delay_cell_sim_pkg;
    typedef struct {
        longint time_ps;
        logic   value;
    } change_t;

    localparam int MAX_CELLS  = 8192;
    localparam int MAX_CHAINS = 256;
    localparam int HISTORY    = 16;
    localparam int MAX_MEMBERS = 256;

    // Cell outputs, read by every cell instance
    logic output_value [MAX_CELLS];

    // Changed to have every cell report its input
    int report_count = 0;

    class scheduler;
        static int      cell_count = 0;
        static bit      is_tap      [MAX_CELLS];
        static int      rise_ps     [MAX_CELLS];
        static int      fall_ps     [MAX_CELLS];
        static logic    input_value [MAX_CELLS];
        static int      driver      [MAX_CELLS];
        static int      chain_of    [MAX_CELLS];
        static string   cell_name   [MAX_CELLS];

        // Chains, members in order from the first tap
        static int      chain_count = 0;
        static int      head        [MAX_CHAINS];
        static int      members     [MAX_CHAINS];
        static int      member      [MAX_CHAINS][MAX_MEMBERS];
        static int      total_rise  [MAX_CHAINS][MAX_MEMBERS];
        static int      total_fall  [MAX_CHAINS][MAX_MEMBERS];
        static change_t history     [MAX_CHAINS][$];
        static longint  settle_ps   [MAX_CHAINS];
        static bit      settled     [MAX_CHAINS];

        static bit      ready          = 1'b0;
        static bit      slow_corner    = 1'b0;
        static bit      corner_read    = 1'b0;

        static function longint now_ps();
            realtime now_ns;
            now_ns = $realtime;
            return longint'(now_ns * 1000.0);
        endfunction

        static function longint to_ps(realtime now_ns);
            return longint'(now_ns * 1000.0);
        endfunction

        static function bit contains(string text, string part);
            for (int i = 0; i + part.len() <= text.len(); i++)
                if (text.substr(i, i + part.len() - 1) == part)
                    return 1'b1;
            return 1'b0;
        endfunction

        static function bit corner_is_slow();
            string corner;
            if (!corner_read) begin
                corner_read = 1'b1;
                if ($value$plusargs("tap_corner=%s", corner))
                    slow_corner = corner == "slow";
                else if ($value$plusargs("test=%s", corner))
                    slow_corner = corner.len() > 5 && corner.substr(corner.len() - 5, corner.len() - 1) == "_slow";
            end
            return slow_corner;
        endfunction

        // Delay of one cell at the selected corner
        static function int cell_delay_ps(bit buffer, bit falling);
            if (corner_is_slow())
                return buffer ? (falling ? 118 : 108) : (falling ? 307 : 282);
            return buffer ? (falling ? 49 : 46) : (falling ? 131 : 121);
        endfunction

        static function int tap_rise_ps();
            return cell_delay_ps(1'b0, 1'b0) + cell_delay_ps(1'b1, 1'b0);
        endfunction

        static function int tap_fall_ps();
            return cell_delay_ps(1'b0, 1'b1) + cell_delay_ps(1'b1, 1'b1);
        endfunction

        static function int register_cell(string name, bit buffer);
            int id = cell_count;
            cell_count++;
            cell_name[id]    = name;
            is_tap[id]       = contains(name, "tap[") && contains(name, buffer ? "u_buffer" : "u_delay");
            rise_ps[id]      = is_tap[id] ? cell_delay_ps(buffer, 1'b0) : 0;
            fall_ps[id]      = is_tap[id] ? cell_delay_ps(buffer, 1'b1) : 0;
            driver[id]       = -1;
            chain_of[id]     = -1;
            input_value[id]  = 1'bx;
            output_value[id] = 1'bx;
            return id;
        endfunction

        // Record an input change of a tap, at the time in ns that its cell
        // gives. Returns whether the cell must go on reporting: only the
        // first tap of a chain does once the probe is over.
        static function bit input_changed(int id, logic value, realtime now_ns);
            int c;
            if (id < 0 || id >= cell_count)
                return 1'b1;
            input_value[id] = value;
            if (!is_tap[id])
                return 1'b0;
            if (!ready)
                return 1'b1;
            c = chain_of[id];
            if (c < 0 || head[c] != id)
                return 1'b0;
            if (history[c].size() != 0 && history[c][$].value === value)
                return 1'b1;
            history[c].push_back('{to_ps(now_ns), value});
            if (history[c].size() > HISTORY)
                void'(history[c].pop_front());
            settle_ps[c] = to_ps(now_ns) + total_fall[c][members[c] - 1] + total_rise[c][members[c] - 1];
            settled[c]   = 1'b0;
            return 1'b1;
        endfunction

        // Outputs of the tap buffers of chain c, the line's nodes
        static function logic [63:0] chain_nodes(int c);
            logic [63:0] nodes = 64'h0;
            for (int k = 0; k < 64 && 2 * k + 1 < members[c]; k++)
                nodes[k] = output_value[member[c][2 * k + 1]];
            return nodes;
        endfunction

        // Arrival of change n of chain c at member p
        static function longint arrival(int c, int n, int p);
            return history[c][n].time_ps + ((history[c][n].value === 1'b0) ? total_fall[c][p] : total_rise[c][p]);
        endfunction

        // Set every member of chain c to its value at time t. A tap falls
        // later than it rises, so high pulses widen along the chain and a low
        // gap that closes up joins its two pulses: a member is high inside
        // any pulse from the arrival of its rise to the arrival of its fall.
        static function void update_chain(int c, longint t);
            int     entries = history[c].size();
            longint start [HISTORY];
            logic   level [HISTORY];
            int     rise;
            int     fall;
            longint begin_ps;
            longint end_ps;
            logic   now_value;
            bit     unknown;
            for (int n = 0; n < entries; n++) begin
                start[n] = history[c][n].time_ps;
                level[n] = history[c][n].value;
            end
            for (int p = 0; p < members[c]; p++) begin
                rise      = total_rise[c][p];
                fall      = total_fall[c][p];
                now_value = 1'b0;
                unknown   = 1'b0;
                for (int n = 0; n < entries; n++) begin
                    begin_ps = start[n] + ((level[n] === 1'b0) ? fall : rise);
                    end_ps   = (n + 1 < entries) ? start[n + 1] + ((level[n + 1] === 1'b0) ? fall : rise)
                                                 : 64'sh7fffffffffffffff;
                    if (begin_ps <= t && t < end_ps) begin
                        if (level[n] === 1'b1)
                            now_value = 1'b1;
                        else if (level[n] !== 1'b0)
                            unknown = 1'b1;
                    end
                end
                if (now_value !== 1'b1 && unknown)
                    now_value = 1'bx;
                if (output_value[member[c][p]] !== now_value)
                    output_value[member[c][p]] = now_value;
            end
            prune(c, t);
        endfunction

        // Drop each pulse whose fall has left the chain
        static function void prune(int c, longint t);
            int last = members[c] - 1;
            while (history[c].size() >= 3 && history[c][1].value === 1'b1 && history[c][2].value === 1'b0
                   && arrival(c, 2, last) <= t) begin
                void'(history[c].pop_front());
                void'(history[c].pop_front());
            end
        endfunction

        // Bring every chain with changes in flight up to time t
        static function void sample_update(longint t);
            for (int c = 0; c < chain_count; c++) begin
                if (settled[c])
                    continue;
                update_chain(c, t);
                if (t >= settle_ps[c])
                    settled[c] = 1'b1;
            end
        endfunction

        // Find each tap's driver, then follow the chains
        static task probe();
            int id;
            int c;
            int previous = -1;
            #0.001;
            for (int j = 0; j < cell_count; j++)
                if (is_tap[j])
                    output_value[j] = 1'b0;
            #0.001;
            report_count++;
            #0.001;

            // Raise one tap output at a time and see whose input follows
            for (int j = 0; j < cell_count; j++) begin
                if (!is_tap[j])
                    continue;
                if (previous >= 0)
                    output_value[previous] = 1'b0;
                output_value[j] = 1'b1;
                previous        = j;
                #0.001;
                report_count++;
                #0.001;
                for (int i = 0; i < cell_count; i++)
                    if (is_tap[i] && i != j && input_value[i] === 1'b1)
                        driver[i] = j;
            end
            if (previous >= 0)
                output_value[previous] = 1'b0;
            #0.001;
            report_count++;
            #0.001;

            // Walk each chain from a tap that no tap drives
            for (int j = 0; j < cell_count; j++) begin
                if (!is_tap[j] || driver[j] >= 0 || chain_count >= MAX_CHAINS)
                    continue;
                c = chain_count;
                chain_count++;
                head[c] = j;
                id      = j;
                members[c] = 0;
                while (id >= 0 && members[c] < MAX_MEMBERS) begin
                    chain_of[id]              = c;
                    member[c][members[c]]     = id;
                    total_rise[c][members[c]] = (members[c] ? total_rise[c][members[c] - 1] : 0) + rise_ps[id];
                    total_fall[c][members[c]] = (members[c] ? total_fall[c][members[c] - 1] : 0) + fall_ps[id];
                    members[c]++;
                    previous = id;
                    id       = -1;
                    for (int k = 0; k < cell_count; k++)
                        if (is_tap[k] && driver[k] == previous && chain_of[k] < 0) begin
                            id = k;
                            break;
                        end
                end
                history[c].push_back('{-64'sd1000000000, input_value[j]});
                settle_ps[c] = 0;
                settled[c]   = 1'b0;
            end
            sample_update(now_ps());
            ready = 1'b1;
        endtask

    endclass
endpackage

module sg13g2_dlygate4sd2_1 (X, A);
    output X;
    input  A;

    int id     = -1;
    bit tap    = 1'b0;
    bit report = 1'b1;

    initial begin
        id  = delay_cell_sim_pkg::scheduler::register_cell($sformatf("%m"), 1'b0);
        tap = delay_cell_sim_pkg::scheduler::is_tap[id];
    end

    // Report the input when asked, until the scheduler needs it no more
    always @(delay_cell_sim_pkg::report_count)
        if (report)
            report = delay_cell_sim_pkg::scheduler::input_changed(id, A, $realtime);

    assign X = tap ? delay_cell_sim_pkg::output_value[id] : A;
endmodule

module sg13g2_buf_1 (X, A);
    output X;
    input  A;

    int id     = -1;
    bit tap    = 1'b0;
    bit report = 1'b1;

    initial begin
        id  = delay_cell_sim_pkg::scheduler::register_cell($sformatf("%m"), 1'b1);
        tap = delay_cell_sim_pkg::scheduler::is_tap[id];
    end

    // Report the input when asked, until the scheduler needs it no more
    always @(delay_cell_sim_pkg::report_count)
        if (report)
            report = delay_cell_sim_pkg::scheduler::input_changed(id, A, $realtime);

    assign X = tap ? delay_cell_sim_pkg::output_value[id] : A;
endmodule
