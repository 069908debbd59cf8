source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# HOLD CELLS FROM PLACEMENT
# Placement repaired hold with ideal clocks. The early SRAM clocks make most of those delay cells
# useless, and some sit on setup-critical paths, so they go and hold is repaired again below.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend hold_cells [$inst getName] }
}
if {[llength $hold_cells]} {
  remove_buffers {*}$hold_cells
}
puts "[llength $hold_cells] hold cells from placement removed"

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net while the tree is built. Left on it, they would be
# balanced with the registers, and the read path needs them about half a nanosecond earlier.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq $clock_net} {
      lappend sram_clocks $pin
      $pin disconnect
    }
  }
}
puts "[llength $sram_clocks] SRAM clock pins held back from the tree"
estimate_parasitics -placement

# CLOCK TREE
# Liberty allows a fanout of 8, which binds the leaf clusters and every buffer of the tree.
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(TREE_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TREE_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(TREE_BUFFER_DISTANCE) \
  -buf_list $::env(TREE_BUFFER) \
  -root_buf $::env(TREE_BUFFER) \
  -sink_clustering_buffer $::env(TREE_BUFFER) \
  -apply_ndr none \
  -repair_clock_nets

# PIN BUFFER
# The pin is on the west edge and the roots of the tree near the middle of the block. A strong
# buffer at the pin drives that wire, so the port's own driver sees one input.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -net [$clock_net getName] -buffer_cell $::env(TREE_ROOT_BUFFER) -buffer_name clkbuf_pin \
  -location [list [expr {double([$pin_box xMax]) / $dbu + 5.0}] [expr {double([$pin_box yMin]) / $dbu}]]
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean register arrival, which exists only now. The SRAM taps
# below are chosen from the arrivals that these constraints give.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# DELAY BUFFERS
# The builder pads the branches behind the clock gates with delay buffers to meet the free tree,
# and on some branches it overshoots. A delay buffer whose registers all arrive later than the mean
# by more than its own delay only lengthens the insertion, so it is removed, the most upstream
# first, until none is left.
proc branch_arrivals {net} {
  set arrivals {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set output [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      lappend arrivals [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
      continue
    }
    if {$output ne "NULL"} { lappend arrivals {*}[branch_arrivals $output] }
  }
  return $arrivals
}

estimate_parasitics -placement
set removed {}
while {1} {
  set all [branch_arrivals $clock_net]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set candidate ""
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set name [$inst getName]
    set arrivals [branch_arrivals [[$inst findITerm X] getNet]]
    if {![llength $arrivals]} continue
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {[tcl::mathfunc::min {*}$arrivals] - $delay <= $mean} continue
    set input [get_property [get_pins $name/A] arrival_max_rise]
    if {$candidate eq "" || $input < [lindex $candidate 1]} {
      set candidate [list $name $input]
    }
  }
  if {$candidate eq ""} break
  remove_buffers [lindex $candidate 0]
  lappend removed [lindex $candidate 0]
  estimate_parasitics -placement
}
puts "[llength $removed] delay buffers removed from late branches: $removed"

# TREE NETS
# A net of the tree is any net that the clock reaches from its pin through buffers alone. The
# gated branches behind the clock gates are left out, because an SRAM must see the free clock.
set tree_nets [list $clock_net]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach pin [[lindex $tree_nets $index] getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend tree_nets $output }
  }
}

# TRUNK RULE
# Nets that feed only tree buffers (and SRAM taps) and reach many registers form the trunk. They
# get double width and spacing, which keeps their delay steady and their neighbours' coupling low.
# The rule goes on before the SRAM taps, because it speeds up the long nets near the root.
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
  lappend widths [$layer getName] [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name CLOCK_TRUNK -width $widths -spacing $spacings

set reached [dict create]
set trunk_nets 0
foreach net [lreverse $tree_nets] {
  set sinks 0
  set buffers_only 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set output [[$pin getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $reached [[$output getNet] getName]]} {
      incr sinks [dict get $reached [[$output getNet] getName]]
    } else {
      incr sinks
      if {![[$pin getInst] isBlock]} { set buffers_only 0 }
    }
  }
  dict set reached [$net getName] $sinks
  if {$buffers_only && $sinks >= $::env(TRUNK_MIN_SINKS)} {
    assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
    incr trunk_nets
  }
}
puts "$trunk_nets trunk nets with the rule CLOCK_TRUNK"
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM goes on the latest tree net that still arrives ahead of its read registers' mean
# arrival less the lead, with distance as a tie-breaker so that the tap stays local. Buffers
# below can only delay a tap, so no tap may arrive after that time.
set lead $::env(SRAM_CLOCK_LEAD)
foreach sram_clock $sram_clocks {
  set sram [$sram_clock getInst]
  set read_clocks {}
  foreach output [$sram getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} { lappend read_clocks [[$load getInst] getName]/CLK }
    }
  }
  dict set read_registers [$sram getName] $read_clocks
  set arrivals [lmap pin $read_clocks {get_property [get_pins $pin] arrival_max_rise}]
  set capture [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$capture - $lead}]
  lassign [$sram_clock getAvgXY] found x y

  set best ""
  foreach net [lrange $tree_nets 1 end] {
    if {[llength [$net getITerms]] > 8} continue
    set driver [$net getFirstOutput]
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    set distance 1e9
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {min($distance, (abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu))}]
    }
    if {$arrival > $target} continue
    set cost [expr {$target - $arrival + $distance * $::env(SRAM_TAP_NS_PER_UM)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $distance]
    }
  }
  lassign $best cost net distance
  $sram_clock connect $net
  dict set captures [$sram getName] $capture
  puts [format "%s: read registers at %.3f ns, tapped on %s %.0f um away" \
    [$sram getName] $capture [$net getName] $distance]
}
estimate_parasitics -placement

# A tap that leaves an SRAM much more than the lead ahead gets buffers in front of its pin, one at
# a time, until it is within 0.1 ns of the lead.
foreach sram_clock $sram_clocks {
  set sram [[$sram_clock getInst] getName]
  set pin [get_pins $sram/[[$sram_clock getMTerm] getName]]
  lassign [$sram_clock getAvgXY] found x y
  for {set added 0} {$added < 3} {incr added} {
    if {[dict get $captures $sram] - [get_property $pin arrival_max_rise] <= $lead + 0.1} break
    insert_buffer -buffer_cell $::env(TREE_ROOT_BUFFER) -load_pins $pin \
      -buffer_name clkbuf_sram_$added -net_name clknet_sram_$added \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    estimate_parasitics -placement
  }
}

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# CLOCK GATE ENABLES
# repair_timing makes no move on a path that ends at a clock gate's enable, and the gates sit well
# ahead of their registers in the tree. The driver of each failing enable is sized up a step
# at a time instead.
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set enable [get_pins [$inst getName]/GATE]
    if {[get_property $enable slack_max] >= $::env(SETUP_SLACK_MARGIN)} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction==output"]]
    regexp {^(.*_)(\d+)$} [get_property $driver ref_name] -> stem strength
    foreach stronger {2 4 8 16} {
      if {$stronger > $strength && [llength [get_lib_cells -quiet */$stem$stronger]]} {
        replace_cell $driver $stem$stronger
        incr resized
        break
      }
    }
  }
  puts "clock gate enables: $resized drivers sized up"
  if {!$resized} break
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)

# REPORTS
estimate_parasitics -placement
set latencies {}
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in [list $::env(BANK_MACRO) $::env(BUFFER_MACRO)]} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]
puts [format "clock tree slow: %d registers, insertion %.3f to %.3f ns, mean %.3f ns" [llength $latencies] \
  [lindex $latencies 0] [lindex $latencies end] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
foreach sram_clock $sram_clocks {
  set sram [[$sram_clock getInst] getName]
  set arrivals [lmap pin [dict get $read_registers $sram] {get_property [get_pins $pin] arrival_max_rise}]
  puts [format "clock tree slow: %s clock at %.3f ns, read registers %.3f ns" $sram \
    [get_property [get_pins $sram/[[$sram_clock getMTerm] getName]] arrival_max_rise] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
source flow/timing_summary.tcl
report_design_area
