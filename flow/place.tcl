source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/spares.tcl
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so hold is repaired where it binds at the SRAM inputs, the slow corner.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)

# REPORTS
estimate_parasitics -placement
source flow/timing_summary.tcl
report_design_area
