source $::env(FLOW_VARS)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(PORT_SKEW_LIMIT)
set failures 0

proc judge {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc summary {arrivals} {
  set sorted [lsort -real $arrivals]
  return [format "%.3f to %.3f ns, mean %.3f ns" [lindex $sorted 0] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]]
}

# INSERTION DELAY
# The late arrival at the slow corner, with the constraints' derate, at every register and SRAM clock pin.
# Only pins that a clock reaches count, since the spare flops have their clock tied off.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set arrival [dict create]
set registers {}
set srams {}
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {[get_property [$pin instance] ref_name] in $macro_masters} {
    lappend srams [list [get_full_name $pin] $time]
  } else {
    lappend registers $time
    dict set arrival [get_full_name [$pin instance]] $time
  }
}
judge [expr {[llength $registers] > 0 && [llength $srams] == [llength $macro_masters]}] \
  "[llength $registers] register and [llength $srams] SRAM clock pins found"
set all [concat $registers [lmap sram $srams {lindex $sram 1}]]
set worst [tcl::mathfunc::max {*}$all]
judge [expr {$worst <= $insertion_limit}] [format "insertion delay %.3f ns, at most %.3f ns (registers %s)" \
  $worst $insertion_limit [summary $registers]]
foreach sram $srams {
  puts [format "  %s at %.3f ns" {*}$sram]
}

# REGISTERS ON PORT PATHS
set clock_sources [lmap source [get_property [all_clocks] sources] {get_full_name $source}]
set inputs {}
foreach port [get_ports -filter "direction==input"] {
  if {[get_full_name $port] ni $clock_sources} { lappend inputs $port }
}
set port_registers [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [$path_end pin]
  if {![$end is_top_level_port]} {
    dict set port_registers [get_full_name [$end instance]] input
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $arrival $name]} {
      dict set port_registers $name output
      break
    }
  }
}
set port_arrivals {}
dict for {name side} $port_registers {
  if {[dict exists $arrival $name]} { lappend port_arrivals [dict get $arrival $name] }
}
judge [expr {[llength $port_arrivals] > 0}] "[llength $port_arrivals] registers on port paths"
set spread [expr {[tcl::mathfunc::max {*}$port_arrivals] - [tcl::mathfunc::min {*}$port_arrivals]}]
judge [expr {$spread <= $skew_limit}] [format "skew among port registers %.3f ns, at most %.3f ns (%s)" \
  $spread $skew_limit [summary $port_arrivals]]

if {$failures} {
  puts "check_clock: $failures failed"
  exit 1
}
puts "check_clock: all passed"
