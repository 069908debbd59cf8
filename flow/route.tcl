source flow/load.tcl
source flow/sizing.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER RC
# The platform's values put Metal5 at half the capacitance that the kit's extraction gives on
# this block, so long nets on Metal5 passed at global route and failed once extracted. These
# values are a fit of extracted resistance and capacitance against routed length per layer, and
# each corner scales the capacitance as sign-off does.
foreach {corner scale} $::env(ROUTE_CAPACITANCE_SCALE) {
  foreach {layer resistance capacitance} $::env(ROUTE_LAYER_RC) {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# INPUT DIODES
# An abstract of this block carries no antenna values, so the chip's router can leave a long wire on
# any input without seeing the gate behind it. Each input net gets a diode beside its first gate.
set diode [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
  set net [$port getNet]
  set gate ""
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { set gate [$pin getInst]; break }
  }
  if {$gate eq ""} continue
  set cell [odb::dbInst_create $block $diode [regsub -all {[][]} "diode_[$port getName]" _]]
  $cell setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr diodes
}
puts "$diodes input diodes"
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Clock nets get estimated wires only while the clock is propagated, so the clock goes propagated
# first and the port budgets are read once the latencies are real. The estimate comes after the
# diodes, because repair refuses parasitics that an edit has left stale.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# GLOBAL ROUTE
# Metal2 carries most of the cell pins, so its capacity is cut the most.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(STAGE_REPORTS)/5_congestion.rpt
estimate_parasitics -global_routing
source flow/timing_summary.tcl

# REPAIR ON GLOBAL ROUTES
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/5_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/5_congestion_timing.rpt

# SRAM INPUT SLEW
# The SRAM inputs allow 0.595 ns of slew. On the point table's long write-data nets the extracted
# slew came out up to 1.37 times the global-route estimate (run route-4), so each SRAM input above
# ROUTE_SRAM_SLEW here gets a stronger driver, for at most three rounds.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set slow_pins {}
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach pin [$sram getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set slew [get_property [get_pins [$sram getName]/[[$pin getMTerm] getName]] slew_max]
      if {$slew > $::env(ROUTE_SRAM_SLEW)} { lappend slow_pins $pin }
    }
  }
  puts "round $round: [llength $slow_pins] SRAM inputs above $::env(ROUTE_SRAM_SLEW) ns"
  if {![llength $slow_pins] || ![upsize_drivers $slow_pins]} break
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/5_congestion_sram.rpt
}

# ANTENNAS ON GLOBAL ROUTES
# The checker leaves out the metal inside an SRAM behind its input pin (ANTENNAPARTIALMETALAREA,
# up to 16 of the ratio), so it passed a write-data net of cell buffer 1 at 199.8 that the kit's
# deck counts at 209.9 without the driver. Repair therefore works to ROUTE_ANTENNA_MARGIN percent
# below the rule.
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
check_placement -verbose
global_connect

estimate_parasitics -global_routing
source flow/timing_summary.tcl
report_wire_length -global_route -summary
write_db $::env(ROUTE_GLOBAL_OUTPUT)

# GLOBAL ROUTE GATE
# Detailed routing takes most of the run, so it starts only from a global route whose slack is
# close enough for the extracted parasitics to recover.
set worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
if {$worst < $::env(ROUTE_SLACK_FLOOR)} {
  error [format "setup slack %.3f ns at global route is below %.3f ns; detailed routing not started" $worst $::env(ROUTE_SLACK_FLOOR)]
}

# DETAILED ROUTE
detailed_route -output_drc $::env(STAGE_REPORTS)/5_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ANTENNAS ON DETAILED ROUTES
# check_antennas knows no margin, so a round ends when the repair adds no diode. Each repair
# needs another pass of the router, so the loop stops after three.
for {set round 0} {$round < 3} {incr round} {
  set before [diode_count]
  repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  puts "antenna round $round: [expr {[diode_count] - $before}] diodes added"
  if {[diode_count] == $before} break
  detailed_route -output_drc $::env(STAGE_REPORTS)/5_route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $::env(STAGE_REPORTS)/5_antennas.rpt
global_connect

write_db $::env(STAGE_OUTPUT)

# REPORTS
# Extraction here only reports, since the database is already written. The timer sees the
# extracted parasitics only once they are read back, and both corners get the nominal values.
report_wire_length -detailed_route -summary
report_design_area
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_REPORTS)/5_route.spef
read_spef $::env(STAGE_REPORTS)/5_route.spef
source flow/timing_summary.tcl
