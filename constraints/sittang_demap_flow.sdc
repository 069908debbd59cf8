set clock_period 7.14
source constraints/clock.sdc
source constraints/ports.sdc

# PORT BUDGETS
# Scan enable and test mode stay free here, so that the flow repairs the shift paths as well as the functional ones.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
source constraints/cell_input.sdc
source constraints/llr_output.sdc
source constraints/status_chain.sdc
source constraints/test_ports.sdc

# TEST CONTROLS AND RESET
# Scan enable and test mode change only between test cycles, which run at 40 ns with 16 ns outside,
# and the reset reaches every flop through the synchronizer's bypass only in capture. Their paths
# get four functional cycles here and no tighter bound. The hold and removal checks stay at the
# launching edge, as in capture.
set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode rst_n}]
set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode rst_n}]

# The synchronizer's first stage samples rst_n in operation too, so that one path keeps its cycle.
set_multicycle_path -setup 1 -from [get_ports rst_n] -to [get_cells {u_reset_sync.stage[0]*}]
set_multicycle_path -hold 0 -from [get_ports rst_n] -to [get_cells {u_reset_sync.stage[0]*}]
