set clock_period 7.14
source constraints/seam/stack_clock.sdc

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
