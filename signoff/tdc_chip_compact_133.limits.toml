# The compact die of the chip at 133.33 MHz: the same pads, budgets and function on a
# smaller square die, with the core clock at 7.5 ns in the functional mode.
kind = "block"
kit = "ihp-sg13g2"
cells = 63600

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["link_clk", "dl_clk"]
modes = ["func", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# Data and ul_clk leave on the same link_clk edge, so the host clock's jitter
# is common to both and the 1.0 ns window at the pads is a skew limit.
[[timing.clock]]
name = ["ul_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.05]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [2.0, 12.0]
output_ns = [-2.0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = ["dl_data*", "dl_frame"]
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ul_*"]
modes = ["func"]
output_ns = [1.0, -1.0]
both_edges = true
against = "pin"
load_ff = 10000

# Laser fire at most 12 ns from the core clock pad to its pad, and the other
# outputs held to the same 12 ns: 7.5 ns + 4.5 ns.
[[timing.port]]
name = ["laser_fire"]
modes = ["func"]
output_ns = [0.0, -4.5]
against = "pin"
load_ff = 10000

[[timing.port]]
name = ["*"]
modes = ["func"]
output_ns = [0.0, -4.5]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_events_per_1000_cycles"
min = 1000

[[goal]]
figure = "bench_burst_drain_cycles"
max = 8

# The largest compact outline: 70% utilization of the core left after the SRAMs, their halos and
# the keep-out, from the cell area measured at freeze, gives a core of 382 rows and a square die
# of 2,144 um a side.
[[goal]]
figure = "die_area_um2"
max = 4596736
