source flow/load.tcl
source flow/sizing.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(STAGE_REPORTS)

# EXTRACTED PARASITICS
# The parasitics come from flow/extract.tcl in a session of its own, because extraction rewrites
# the wires of the database that this stage writes.
proc read_extracted {prefix} {
  foreach {corner scale} $::env(ROUTE_CAPACITANCE_SCALE) {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# MODE
# The stage runs once for each mode, functional first, each pass on the database of the one
# before. The flow constraints leave test_mode free, which opens paths that no sign-off mode has
# (the point-table write register into the lanes misses by 0.35 ns only there), so every pass
# judges its own sign-off mode. The test modes run at 40 ns, so their passes repair hold alone.
set mode $::env(ECO_MODE)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/sittang_demap_$mode.sdc
read_extracted $::env(SPEF_PREFIX)
source flow/timing_summary.tcl

# MISSES
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}

proc misses {mode} {
  set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
  set electrical [llength [electrical_misses]]
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" $mode $setup $hold $electrical]
  if {$mode ne "func"} { return [expr {$setup < 0 || $hold < 0}] }
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

# CLOCK FANOUT
# For the smaller gated nets the tree builder gave the first buffer 16 loads, twice the Liberty
# limit, which the route stage cannot repair on a clock net (run route-8). Those loads are split
# here by position into groups of at most 8, each behind a new tree buffer.
proc clock_fanout_misses {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set buffers {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^((?:clkbuf|delaybuf)_\S+)/X\s.*\(VIOLATED\)} $line -> buffer]} { lappend buffers $buffer }
  }
  return $buffers
}

# CLOCK SLEW
# Sign-off holds every register clock pin to 150 ps of slew at the typical corner, which the flow
# does not load. At the slow corner the same pins read about 1.8 times as much, so a pin over
# 0.24 ns there gets a stronger driver. Route-8 left one register on a branch net with 0.31 pF of
# wire, at 282 ps slow and 159 ps typical.
set clock_slew_limit 0.24

proc clock_slew_misses {limit} {
  set pins {}
  foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] > $limit} { lappend pins $pin }
  }
  return $pins
}

# A leaf net that runs round an SRAM to one far register puts most of that pin's slew on the
# wire, where a stronger driver does not help. Route-10c read 202 ps at the slow corner and
# 159.8 ps at the typical one on u_candidates.rd_addr[5], 101 ps of it added by the wire, which
# the total at the slow corner did not flag. A register whose wire adds more than 0.05 ns there
# gets a tree buffer of its own beside it.
set clock_wire_limit 0.05

proc clock_wire_misses {limit} {
  set pins {}
  foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    if {[get_property $pin slew_max] - [get_property $driver slew_max] > $limit} { lappend pins $pin }
  }
  return $pins
}

set clock_splits {}
set slow_clock_pins {}
set wire_clock_pins {}
if {$mode eq "func"} {
  set clock_splits [clock_fanout_misses]
  set slow_clock_pins [clock_slew_misses $clock_slew_limit]
  set wire_clock_pins [clock_wire_misses $clock_wire_limit]
}
puts "eco $mode: [llength $clock_splits] clock buffers over the fanout limit, [llength $slow_clock_pins] register clock pins over $clock_slew_limit ns of slew"
puts "eco $mode: [llength $wire_clock_pins] register clock pins whose wire adds over $clock_wire_limit ns of slew"

# CLOCK LATENCY
# The specification allows 2.7 ns of insertion delay at the slow corner and 0.5 ns of spread
# among the registers on port paths. The tree stage estimates its wires, and on route-8 the
# extracted tree put the gated transform registers at 2.876 ns and three scan-chain ends at the
# cell buffer 0.658 ns after the earliest port register. The latest register over its bound has
# the slowest sg13g2_buf_8 of its clock path sized up, one at a time. Sizing keeps every wire,
# so the extracted parasitics stay valid for the next round.
proc clock_path_buffers {pin} {
  set buffers {}
  set net [get_nets -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]
      continue
    }
    if {![string match sg13g2_buf_* $master]} break
    set input [get_pins [get_full_name $cell]/A]
    set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
    if {$master eq $::env(TREE_BUFFER)} { lappend buffers [list $delay [get_full_name $cell]] }
    set net [get_nets -of_objects $input]
  }
  return $buffers
}

set latency_limit 2.55
set spread_limit 0.42

proc latency_worst {clock_pins port_pins port_cells latency_limit spread_limit} {
  set earliest_port [tcl::mathfunc::min {*}[lmap pin $port_pins {get_property $pin arrival_max_rise}]]
  set worst ""
  set excess 0
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    set bound $latency_limit
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} { set bound [expr {min($bound, $earliest_port + $spread_limit)}] }
    if {$arrival - $bound > $excess} {
      set excess [expr {$arrival - $bound}]
      set worst $pin
    }
  }
  return [list $worst $excess]
}
set clock_pins {}
set port_pins {}
set port_cells [dict create]
set latency_miss ""
if {$mode eq "func"} {
  set register_cells [dict create]
  foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
    lappend clock_pins $pin
    dict set register_cells [get_full_name [$pin instance]] 1
  }
  set clock_ports [lmap source [get_property [all_clocks] sources] {get_full_name $source}]
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
  }
  set port_cells [dict create]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![[$path_end pin] is_top_level_port]} { dict set port_cells [get_full_name [[$path_end pin] instance]] 1 }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[$pin is_top_level_port]} continue
      if {[dict exists $register_cells [get_full_name [$pin instance]]]} {
        dict set port_cells [get_full_name [$pin instance]] 1
        break
      }
    }
  }
  set port_pins {}
  foreach pin $clock_pins {
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} { lappend port_pins $pin }
  }
  lassign [latency_worst $clock_pins $port_pins $port_cells $latency_limit $spread_limit] latency_miss excess
}
puts "eco $mode: [llength $port_pins] port registers, [expr {$latency_miss eq "" ? "clock latency and port spread within bounds" : "clock latency or port spread over its bound"}]"

# An unchanged database keeps its parasitics, which go on to the next pass.
if {![misses $mode] && [llength $clock_splits] == 0 && [llength $slow_clock_pins] == 0 && [llength $wire_clock_pins] == 0 && $latency_miss eq ""} {
  puts "eco $mode: nothing to repair, the database passes unchanged"
  write_db $::env(STAGE_OUTPUT)
  foreach corner [concat nominal [dict keys $::env(ROUTE_CAPACITANCE_SCALE)]] {
    file copy -force $::env(SPEF_PREFIX).$corner.spef $::env(ECO_SPEF_OUTPUT).$corner.spef
  }
  exit
}

# FOOTPRINT BEFORE
# A net is rerouted when a pin joins or leaves it or when one of its cells moves or changes size.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap pin [$net getITerms] {$pin getId}]]
}

# REPAIR
# New nets would be timed from wire-load models, because the session holds extracted parasitics
# and no estimate. So slew, capacitance and setup are repaired by sizing alone, which keeps every
# net and its extracted wire. The drivers of slew and capacitance misses go up one drive strength
# of their own function per round. Only hold repair adds cells, short ones beside their loads.
global_route -start_incremental
set split 0
foreach buffer $clock_splits {
  set driver [$block findInst $buffer]
  if {$driver eq "NULL"} { error "eco: no clock buffer $buffer" }
  set loads {}
  foreach load [[[$driver findITerm X] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    lappend loads [list $x $load]
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set load [lindex $item 1]
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
    insert_buffer -load_pins $pins -buffer_cell $::env(TREE_BUFFER) -location $location \
      -buffer_name clkbuf_split_$split -net_name clknet_split_$split
    incr split
  }
}
puts "eco $mode: $split tree buffers added below [llength $clock_splits] clock buffers"
set wire_buffers 0
foreach pin $wire_clock_pins {
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "eco: no register $name" }
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  insert_buffer -load_pins $pin -buffer_cell $::env(TREE_BUFFER) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_wire_$wire_buffers -net_name clknet_wire_$wire_buffers
  incr wire_buffers
}
puts "eco $mode: $wire_buffers tree buffers added beside registers at the end of long leaf wires"
set iterms {}
foreach pin $slow_clock_pins {
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "eco: no register $name" }
  lappend iterms [$inst findITerm [get_property $pin lib_pin_name]]
}
if {[llength $iterms]} { upsize_drivers $iterms }
set resized_clock {}
for {set round 0} {$latency_miss ne "" && $round < 60} {incr round} {
  lassign [latency_worst $clock_pins $port_pins $port_cells $latency_limit $spread_limit] worst excess
  if {$worst eq ""} break
  set candidates [lsort -real -index 0 -decreasing [clock_path_buffers $worst]]
  if {![llength $candidates]} {
    puts [format "eco $mode: no buffer left to size on the clock path of %s, %.3f ns over" [get_full_name $worst] $excess]
    break
  }
  set name [lindex $candidates 0 1]
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $::env(TREE_ROOT_BUFFER)]
  lappend resized_clock $name
}
puts "eco $mode: [llength $resized_clock] clock buffers sized up for latency and port spread "

if {$mode eq "func"} {
  for {set round 0} {$round < 3 && [llength [set pins [electrical_misses]]]} {incr round} {
    set iterms {}
    foreach name $pins {
      if {[string first / $name] < 0} continue
      set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
      if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
      lappend iterms [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    }
    upsize_drivers $iterms
  }
  # The split buffers, the resized clock buffers and the rerouted nets of this pass have no
  # extracted wire until the pass ends. On run route-9 the worst path (transform read pointer into
  # queue_done) was repaired to +0.031 ns and read -0.040 ns once rerouted and extracted, so setup
  # is repaired with 0.07 ns more than the ECO margin, and a pass that still misses runs again.
  repair_timing -setup -sequence sizeup,swap -setup_margin [expr {$::env(ECO_SETUP_MARGIN) + 0.07}] -repair_tns 100
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} { lappend touched [[$pin getNet] getName] }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort [lmap pin [$net getITerms] {$pin getId}]]} {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]

# The router reads a stored wire at its layer's default width and drops the rule it was routed
# with, so it takes the trunk for half its width and breaks it while mending notches that are not
# there (run route-4). The trunk is therefore routed again from its guides under CLOCK_TRUNK.
set trunk {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk [$net getName] }
}
foreach name [lsort -unique [concat $touched $trunk]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets to reroute, and [llength $trunk] trunk nets"
global_route -end_incremental -congestion_report_file $reports/5_eco_${mode}_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/5_eco_${mode}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
for {set round 0} {$round < 3} {incr round} {
  set before [diode_count]
  repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  puts "antenna round $round: [expr {[diode_count] - $before}] diodes added"
  if {[diode_count] == $before} break
  detailed_route -output_drc $reports/5_eco_${mode}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $reports/5_eco_${mode}_antennas.rpt
global_connect
write_db $::env(STAGE_OUTPUT)

# REPORTS
# The database is written, so the new wires can be extracted in this session.
set ::env(SPEF_PREFIX) $::env(ECO_SPEF_OUTPUT)
source flow/extract.tcl
read_extracted $::env(SPEF_PREFIX)
source flow/timing_summary.tcl
set missed [misses $mode]
report_design_area

# OPENS
# Run again on a database read back from disk, the router once left clock-trunk nets in pieces
# (run route-4). A repaired block must extract with every net in one piece, or the stage fails.
if {[catch {exec python3 scripts/check_spef_nets.py $::env(SPEF_PREFIX).nominal.spef} result]} {
  error "eco: $result"
}
puts $result

# SECOND ROUND
# With 0.1 ns of margin the functional pass of run route-9b repaired the worst path to +0.050 ns,
# and it read -0.027 ns once the pass had rerouted 236 nets. Sized again on that extraction, the
# same path reached +0.103 ns. A pass that still misses therefore runs once more, on its own
# database and extraction, in a session of its own.
if {$missed && ![info exists ::env(ECO_ROUND)]} {
  puts "eco $mode: second round"
  set ::env(ECO_ROUND) 2
  set ::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  exec openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
}
