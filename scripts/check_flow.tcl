source $::env(FLOW_VARS)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc judge {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# CONSTRAINTS
# Every warning while the SDC is read counts, since a pattern that matches nothing only warns.
set sdc $::env(CHECK_SDC)
tee -variable said -quiet "read_sdc $sdc"
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $said]
judge [expr {[llength $warnings] == 0}] "$sdc reads cleanly [lrange $warnings 0 2]"
tee -variable said -quiet { check_setup -verbose }
set lines [split [string trim $said] "\n"]
judge [expr {[string trim $said] eq ""}] "$sdc leaves no unconstrained endpoint, unclocked register or loop [lrange $lines 0 3]"

# CLOCK-GATE ENABLES
# m_axis_tready must reach flop inputs only. Its 3.2 ns budget leaves no room for a clock gate,
# whose clock pin sits a level or more ahead of its registers in the tree.
set enables {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend enables [get_pins [$inst getName]/GATE] }
}
set gated [find_timing_paths -from [get_ports m_axis_tready] -to $enables -group_path_count 1000 -endpoint_path_count 1]
judge [expr {[llength $enables] > 0 && [llength $gated] == 0}] \
  "m_axis_tready reaches none of the [llength $enables] clock-gate enables ([llength $gated] reached)"

# MACROS
set die [$block getDieArea]
set vertices [[$block getDieAreaPolygon] getPoints]
set polygon {}
for {set index 0} {$index < [$vertices size]} {incr index} { lappend polygon [$vertices get $index] }
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
  foreach point $polygon {
    set x [$point getX]
    set y [$point getY]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set inside 0 }
  }
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set clear 1
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box xMax] > [$box2 xMin] && [$box yMin] < [$box2 yMax] && [$box yMax] > [$box2 yMin]} { set clear 0 }
  }
  judge [expr {[$inst isFixed] && $inside && $on_grid && $clear && [$inst getOrient] in {R0 MX}}] \
    "[$inst getName] fixed, inside the die, on grid, clear of the others, [$inst getOrient]"
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [$pin getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
  }
}
judge [expr {$loose == 0}] "every supply pin on a supply net of its kind ($loose are not)"
foreach net {VDD VSS} {
  judge [expr {[catch {check_power_grid -net $net -floorplanning} message] == 0}] "$net grid connects every fixed instance to its pins $message"
}

puts "check_flow: $failures failures"
if {$failures} { exit 1 }
