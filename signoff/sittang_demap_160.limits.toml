kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
derate_percent = 5
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
# The 160 MHz grade of the block, on the same layout as the 140 MHz sign-off.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Port budgets are the 140 MHz budgets scaled by 6.25 / 7.14 and rounded up.

# CELL INPUT, WEST EDGE
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.54]
output_ns = [0.0, 2.54]
load_ff = 30.0

# LLR OUTPUT, EAST EDGE
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.81]
output_ns = [0.0, 2.81]
load_ff = 30.0

# STATUS CHAIN, NORTH AND SOUTH EDGES
[[timing.port]]
name = ["status_*"]
modes = ["func"]
input_ns = [0.0, 3.16]
output_ns = [0.0, 3.16]
load_ff = 10.0

# TEST PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.16]
output_ns = [0.0, 3.16]
driver = "sg13g2_buf_4"
load_ff = 10.0

# EVERY PORT IN SCAN SHIFT AND SCAN CAPTURE
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT: CYCLES PER SYMBOL ON THE SUSTAINED 64-CANDIDATE WORKLOAD
[[goal]]
figure = "bench_cell_cycles"
max = 16.0

# POWER BUDGET PER INSTANCE ON THE SIGN-OFF WORKLOAD, AT 160 MHZ
[[goal]]
figure = "power_mw"
max = 58.7

# OUTLINE FIXED AT RTL FREEZE: 1,868.64 x 1,168.02 um bounding box, south-east notch 560.64 x 412.02 um
[[goal]]
figure = "die_area_um2"
max = 2182700
