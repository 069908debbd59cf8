source $::env(FLOW_VARS)
set corner $::env(WORST_CORNER)
set check $::env(WORST_CHECK)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)

package require json

# PATHS
# The five worst over all path groups. The JSON report gives every point of the path, and the
# data path starts at the launching register's output or at the input port, so depth and the
# largest stage leave out the clock-to-output arc.
set delay [dict get {setup max hold min} $check]
sta::redirect_string_begin
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format json
set report [json::json2dict [sta::redirect_string_end]]
set checks [lrange [lsort -real -index 1 [lmap path [dict get $report checks] {list $path [dict get $path slack]}]] 0 4]
set checks [lmap item $checks {lindex $item 0}]
if {[llength $checks] == 0} {
  error "worst_paths: no $check path at the $corner corner"
}

puts [format "%-3s %-44s %-44s %8s %6s %8s  %s" # start end slack depth largest "largest stage"]
set rank 0
foreach path $checks {
  set start [dict get $path startpoint]
  set points [dict get $path source_path]
  set first 0
  for {set i 0} {$i < [llength $points]} {incr i} {
    set point [lindex $points $i]
    if {[dict get $point pin] eq $start || ([dict exists $point instance] && [string first "[dict get $point instance]/" $start] == 0)} {
      set first $i
      break
    }
  }
  set depth 0
  set largest 0
  set largest_stage ""
  for {set i [expr {$first + 1}]} {$i < [llength $points]} {incr i} {
    set from [lindex $points [expr {$i - 1}]]
    set to [lindex $points $i]
    set cell [expr {[dict exists $to instance] && [dict exists $from instance]
                    && [dict get $to instance] eq [dict get $from instance]}]
    if {$cell} { incr depth }
    set stage [expr {[dict get $to arrival] - [dict get $from arrival]}]
    if {$stage > $largest} {
      set largest $stage
      set kind [expr {$cell ? [dict get $to cell] : "wire"}]
      set largest_stage "[dict get $to pin] ($kind)"
    }
  }
  incr rank
  puts [format "%-3d %-44s %-44s %8.3f %6d %8.3f  %s" $rank $start [dict get $path endpoint] \
    [expr {1e9 * [dict get $path slack]}] $depth [expr {1e9 * $largest}] $largest_stage]
}
