proc fail {text} {
  puts stderr "clock_tree_report: $text"
  exit 1
}

foreach variable {STAGE_INPUT REPORT_SPEF REPORT_LIBS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(REPORT_SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# WALK THE TREE
# A cell on the clk port net is level 0, and each tree cell above a cell adds one.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clk port in $::env(STAGE_INPUT)"
}
set queue [list [list [$port getNet] 0 {}]]
set nets {}
array set net_gate {}
array set cell_level {}
array set cell_kind {}
array set net_driver {}
set gate_registers [dict create]
set gate_buffers [dict create]
set by_cell [dict create]
set by_level [dict create]
set by_kind [dict create]
set registers 0
set srams 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net level gate
  set queue [lrange $queue 1 end]
  lappend nets $net
  set net_gate([$net getName]) $gate
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      incr srams
      continue
    }
    if {[string match "*antenna*" $master]} continue
    if {[string match "sg13g2_sdf*" $master] || [string match "sg13g2_df*" $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        fail "clock net [$net getName] reaches $name/[[$iterm getMTerm] getName]"
      }
      incr registers
      if {$gate ne ""} { dict incr gate_registers $gate }
      continue
    }
    if {[info exists cell_level($name)]} continue
    set output "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
    }
    set cell_level($name) $level
    if {[string match "*lgcp*" $master]} {
      set cell_kind($name) gate
      dict set gate_registers $name 0
      dict set gate_buffers $name 0
      set net_driver([$output getName]) $name
      lappend queue [list $output [expr {$level + 1}] $name]
    } elseif {![regexp {_(buf|inv)_} $master]} {
      fail "unexpected cell $name ($master) on clock net [$net getName]"
    } elseif {$output eq "NULL"} {
      set cell_kind($name) load
    } else {
      set cell_kind($name) buffer
      if {$gate ne ""} { dict incr gate_buffers $gate }
      set net_driver([$output getName]) $name
      lappend queue [list $output [expr {$level + 1}] $gate]
    }
    dict incr by_kind $cell_kind($name)
    dict incr by_cell [list $master $cell_kind($name)]
    dict incr by_level [list $level $cell_kind($name) $master]
  }
}
if {$registers == 0} {
  fail "no register is clocked from clk"
}

# CELLS BY SIZE AND LEVEL
set kinds {buffer gate load}
set masters [lsort -unique [lmap key [dict keys $by_cell] {lindex $key 0}]]
puts "CLOCK TREE OF [$block getName]: $registers registers, $srams SRAM clock pins"
puts [format "%-18s %8s %8s %12s" cell buffers gates "clock loads"]
foreach master $masters {
  set counts [lmap kind $kinds {expr {[dict exists $by_cell [list $master $kind]] ? [dict get $by_cell [list $master $kind]] : 0}}]
  puts [format "%-18s %8d %8d %12d" $master {*}$counts]
}
puts [format "%-18s %8d %8d %12d" total {*}[lmap kind $kinds {expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}}]]
puts ""

puts "BY LEVEL (tree cells between the clk port and the cell)"
puts [format "%-6s %-28s %-10s %s" level buffers gates "clock loads"]
set levels [lsort -integer -unique [lmap key [dict keys $by_level] {lindex $key 0}]]
foreach level $levels {
  set columns {}
  foreach kind $kinds {
    set parts {}
    dict for {key count} $by_level {
      lassign $key key_level key_kind master
      if {$key_level == $level && $key_kind eq $kind} {
        lappend parts "[string map {sg13g2_ {}} $master] $count"
      }
    }
    lappend columns [join [lsort $parts] ", "]
  }
  puts [format "%-6s %-28s %-10s %s" $level {*}$columns]
}
puts ""

# LEAF BUFFERS
# A leaf buffer drives register clock pins and no further buffer or gate. Clock loads beside the
# registers are counted apart, because they switch with the net but clock nothing.
array set leaf_count {}
set leaves 0
set branch_pins 0
set gate_pins 0
foreach net [lrange $nets 1 end] {
  set driver $net_driver([$net getName])
  set clock_pins 0
  set loads 0
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists cell_kind($name)]} {
      if {$cell_kind($name) eq "load"} { incr loads } else { incr branches }
    } elseif {![string match "*antenna*" [[$inst getMaster] getName]]} {
      incr clock_pins
    }
  }
  if {$cell_kind($driver) eq "gate"} {
    incr gate_pins $clock_pins
  } elseif {$branches > 0} {
    incr branch_pins $clock_pins
  } elseif {$clock_pins > 0} {
    incr leaves
    if {![info exists leaf_count($clock_pins)]} { set leaf_count($clock_pins) {0 0} }
    lset leaf_count($clock_pins) 0 [expr {[lindex $leaf_count($clock_pins) 0] + 1}]
    if {$loads > 0} { lset leaf_count($clock_pins) 1 [expr {[lindex $leaf_count($clock_pins) 1] + 1}] }
  }
}
puts "LEAF BUFFERS: $leaves, register and SRAM clock pins per leaf buffer"
puts [format "%-10s %12s %18s" pins "leaf buffers" "with clock loads"]
foreach key [lsort -integer [array names leaf_count]] {
  puts [format "%-10d %12d %18d" $key {*}$leaf_count($key)]
}
puts "clock pins on branch nets $branch_pins, on gate outputs $gate_pins"
puts ""

# GATED NETS
puts "CLOCK GATES: [dict size $gate_registers], registers and buffers behind each"
puts [format "%-42s %6s %8s %10s" gate level buffers registers]
foreach gate [lsort -dictionary [dict keys $gate_registers]] {
  puts [format "%-42s %6d %8d %10d" [string map {\\ {}} $gate] $cell_level($gate) \
    [dict get $gate_buffers $gate] [dict get $gate_registers $gate]]
}
puts ""

# WIRE CAPACITANCE
set net_count [dict create]
set wire_cap [dict create]
set pin_cap [dict create]
set unparasitic 0
foreach net $nets {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    fail "the timer does not know clock net [$net getName]"
  }
  set wire [expr {[$sta_net wire_capacitance $scene max] * 1e12}]
  set pins [expr {[$sta_net pin_capacitance $scene max] * 1e12}]
  if {$wire <= 0} { incr unparasitic }
  if {[info exists net_driver([$net getName])]} {
    set level $cell_level($net_driver([$net getName]))
  } else {
    set level -1
  }
  set part [expr {$net_gate([$net getName]) eq "" ? "free" : "gated"}]
  foreach key [list [list level $level] [list part $part] total] {
    dict incr net_count $key
    dict set wire_cap $key [expr {[dict exists $wire_cap $key] ? [dict get $wire_cap $key] + $wire : $wire}]
    dict set pin_cap $key [expr {[dict exists $pin_cap $key] ? [dict get $pin_cap $key] + $pins : $pins}]
  }
}
if {$unparasitic > 0} {
  fail "$unparasitic clock nets have no wire capacitance from $::env(REPORT_SPEF)"
}
set all_wire 0.0
foreach sta_net [get_nets *] {
  set all_wire [expr {$all_wire + [$sta_net wire_capacitance $scene max] * 1e12}]
}

puts "CLOCK NET CAPACITANCE in pF ([file tail $::env(REPORT_SPEF)], by the level of the driver)"
puts [format "%-12s %6s %9s %9s" level nets wire pins]
set levels {}
foreach key [dict keys $net_count] {
  if {[lindex $key 0] eq "level"} { lappend levels [lindex $key 1] }
}
foreach level [lsort -integer $levels] {
  set key [list level $level]
  set label [expr {$level < 0 ? "clk port" : $level}]
  puts [format "%-12s %6d %9.3f %9.3f" $label [dict get $net_count $key] [dict get $wire_cap $key] [dict get $pin_cap $key]]
}
foreach key {{part free} {part gated} total} {
  puts [format "%-12s %6d %9.3f %9.3f" [lindex $key end] [dict get $net_count $key] [dict get $wire_cap $key] [dict get $pin_cap $key]]
}
puts [format "wire capacitance of every net %.3f pF, clock nets %.1f%%" \
  $all_wire [expr {100.0 * [dict get $wire_cap total] / $all_wire}]]
