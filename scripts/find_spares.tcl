read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count [expr {[info exists ::env(SPARE_COUNT)] ? $::env(SPARE_COUNT) : 3}]

# TARGET
set target [$block findInst $::env(SPARE_NEAR)]
if {$target eq "NULL"} { error "find_spares: no instance $::env(SPARE_NEAR)" }
set box [$target getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
puts [format "%s (%s) at (%.1f, %.1f) um" [$target getName] [[$target getMaster] getName] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# FREE SPARES BY KIND
# A spare is free while every input is still on its tie net.
set by_kind [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
  set free 1
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} continue
    if {[$pin getNet] eq "NULL" || ![string match spare_*_low_* [[$pin getNet] getName]]} { set free 0 }
  }
  if {!$free} continue
  set spare_box [$inst getBBox]
  set distance [expr {(abs(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x) + abs(([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)) / double($dbu)}]
  dict lappend by_kind [[$inst getMaster] getName] [list $distance [$inst getName]]
}
if {[dict size $by_kind] == 0} { error "find_spares: no free spare cell in the database" }
dict for {kind spares} $by_kind {
  foreach spare [lrange [lsort -real -index 0 $spares] 0 [expr {$count - 1}]] {
    puts [format "  %-16s %-28s %7.1f um" $kind [lindex $spare 1] [lindex $spare 0]]
  }
}

# CLOCK LEAVES WITH ROOM
# A spare flop needs a leaf clock net below Liberty's fanout limit of 8.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst]; continue }
    if {[[$pin getMTerm] getName] eq "CLK"} { incr sinks }
  }
  if {$driver eq "" || $sinks == 0 || $sinks >= 8} continue
  set driver_box [$driver getBBox]
  set distance [expr {(abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)) / double($dbu)}]
  lappend leaves [list $distance [$net getName] $sinks]
}
foreach leaf [lrange [lsort -real -index 0 $leaves] 0 [expr {$count - 1}]] {
  puts [format "  clock leaf %-34s %d sinks %7.1f um" [lindex $leaf 1] [lindex $leaf 2] [lindex $leaf 0]]
}
