# Beysehir-EGR chip targets, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 31,000
cells = 62000

# CORNERS
# Setup is signed off at slow, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static drop is 2% at 1.25 times full-load power, so 1.6% at the full-load workload
[limits]
ir_drop_pct = 1.6

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps
[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["io_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on both clock pads
[[timing.clock]]
name = ["core_clk", "io_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
# Board timing at the pins: 9 ns input delay, 2 ns input hold, 8 ns output delay, 10 pF load
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

# LAYERS
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# THROUGHPUT
# One minimum-length frame every eight core cycles
[[goal]]
figure = "bench_core_cycles_per_frame"
max = 8.0

# OUTLINE
# Die that 52% utilization gives at RTL freeze: 3420 x 3090 um
[[goal]]
figure = "die_area_um2"
max = 10567800
