set clock_period 40.0
source constraints/clock.sdc

# SCAN CAPTURE MODE
# Capture holds test mode high, so the reset bypass and the SRAM read bypasses are live. Scan
# enable falls before the capture edge and rises after it, and the reset is a tester input, so
# both stay free and are timed from their ports.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 16.0 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -min 0.0 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
