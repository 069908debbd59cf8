source $::env(FLOW_VARS)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# CORE RESET INTO THE PORT REGISTERS
# The clear arcs of the reset pins carry the core reset into the core registers' outputs, and from
# there into the port registers. Sign-off leaves these arcs off. The port clear holds the port
# registers through the edge after the core reset asserts (scripts/check_port_clear.py), so the
# paths have two cycles from the last synchronizer stage, which repair may have cloned.
set sta_preset_clear_arcs_enabled 1
set stage [get_cells {u_reset_sync.stage[2]*}]
set endpoints {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_input\.s_axis_tready|^u_output_fifo\.m_axis_(tvalid|tdata|tuser)|^u_status\.own} $name]
      && [$inst findITerm D] ne "NULL"} {
    lappend endpoints [get_pins $name/D]
  }
  if {[string match u_output_fifo.u_head_gate.* $name] && [$inst findITerm GATE] ne "NULL"} {
    lappend endpoints [get_pins $name/GATE]
  }
}
if {![llength $stage] || [llength $endpoints] < 80} {
  puts "check_reset_paths: FAIL: found [llength $stage] synchronizer stages and [llength $endpoints] port register inputs"
  exit 1
}
set_multicycle_path -setup 2 -from $stage -to $endpoints

set paths [find_timing_paths -from $stage -to $endpoints -path_delay max -group_path_count 1]
if {![llength $paths]} {
  puts "check_reset_paths: FAIL: no path from the last synchronizer stage to the port registers"
  exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set ends [get_full_name [get_property $path endpoint]]
report_checks -from $stage -to $endpoints -path_delay max -format full -digits 3
if {$slack < 0} {
  puts [format "check_reset_paths: FAIL: %.3f ns at %s" $slack $ends]
  exit 1
}
puts [format "check_reset_paths: PASS, %d port register inputs, worst slack %.3f ns at %s over two cycles" \
  [llength $endpoints] $slack $ends]
