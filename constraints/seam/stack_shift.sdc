set clock_period 40.0
source constraints/seam/stack_clock.sdc

# SCAN SHIFT MODE
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
