set clock_period 40.0
source constraints/seam/stack_clock.sdc

# SCAN CAPTURE MODE
set_case_analysis 1 [get_ports test_mode]
