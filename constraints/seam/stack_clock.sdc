# CLOCK AT BOTH INSTANCES
# Each instance has a clk port of its own on one clock, so that the seam script can move one
# instance's clock against the other with a source latency on its port.
create_clock -name clk -period $clock_period [get_ports {clk_upper clk_lower}]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
