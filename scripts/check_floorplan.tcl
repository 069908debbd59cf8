source $::env(FLOW_VARS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# Nets that a net reaches through the buffers and delay cells that repair inserts.
proc buffered {net} {
  set reached [dict create $net 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $reached $next]} {
          dict set reached $next 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $reached]
}

# OUTLINE
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set vertices [[$block getDieAreaPolygon] getPoints]
set points {}
set corners {}
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  set corner "[$point getX] [$point getY]"
  if {[dict exists $corners $corner]} continue
  dict set corners $corner 1
  lappend points $point
}
set inner {}
foreach point $points {
  set x [$point getX]
  set y [$point getY]
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} { lappend inner $x $y }
}
lassign $inner notch_x notch_y
set south_east 0
foreach point $points {
  if {[$point getX] == [$die xMax] && [$point getY] == [$die yMin]} { set south_east 1 }
}
judge [expr {[llength $points] == 6 && [llength $inner] == 2 && !$south_east}] \
  "die is an L notched at the south-east ([llength $points] vertices)"
set notch_width [expr {[$die xMax] - $notch_x}]
set notch_height [expr {$notch_y - [$die yMin]}]
set aspect [expr {double($die_width) / $die_height}]
judge [expr {abs($aspect - $::env(DIE_ASPECT)) <= 0.01 * $::env(DIE_ASPECT)}] \
  "die [um $die_width] x [um $die_height] um has aspect [format %.3f $aspect]"
set width_share [expr {double($notch_width) / $die_width}]
set height_share [expr {double($notch_height) / $die_height}]
judge [expr {$width_share >= $::env(NOTCH_WIDTH) && $width_share <= $::env(NOTCH_WIDTH) + 0.01}] \
  "notch is [format %.3f $width_share] of the width"
judge [expr {$height_share >= $::env(NOTCH_HEIGHT) && $height_share <= $::env(NOTCH_HEIGHT) + 0.01}] \
  "notch is [format %.3f $height_share] of the height"

# UTILIZATION
# The core is the die inset by its margins, so its notch has the die's notch size.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] - double($notch_width) * $notch_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The outline was fixed at RTL freeze from the frozen netlist at CORE_UTILIZATION. The RTL change
# after freeze keeps that outline, so the die is held to the frozen size and the utilization is
# reported as measured.
set frozen_width [expr {round($::env(DIE_WIDTH) * $dbu)}]
set frozen_height [expr {round($::env(DIE_HEIGHT) * $dbu)}]
judge [expr {$die_width == $frozen_width && $die_height == $frozen_height}] \
  "die [um $die_width] x [um $die_height] um is the outline fixed at RTL freeze ($::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um)"
puts [format "figure: utilization %.2f%% over the L core (%.0f um2), %s%% when the outline was fixed" \
  $utilization [expr {$core_area / $dbu / $dbu}] $::env(CORE_UTILIZATION)]

# NOTCH KEEP-OUT
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x [$die yMin] [$die xMax] $notch_y]} { lappend intruders [$inst getName] }
}
judge [expr {[llength $intruders] == 0}] "no instance in the notch [lrange $intruders 0 4]"
set intruders {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $notch_x [$die yMin] [$die xMax] $notch_y]} { lappend intruders [$bterm getName] }
    }
  }
}
judge [expr {[llength $intruders] == 0}] "no pin in the notch [lrange $intruders 0 4]"
set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_x [$die yMin] [$die xMax] $notch_y]} { incr intruders }
    }
  }
  # A straight segment can only reach the notch by ending in it, since the notch lies on the die's edge.
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code != $odb::dbWireDecoder_POINT && $code != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {$x > $notch_x && $y < $notch_y} { incr intruders }
  }
}
judge [expr {$intruders == 0}] "no wire in the notch ($intruders shapes)"

# SPARE CELLS
# The pin rows are the first 20 um inside the die edge, where the port buffers and diodes sit.
set pin_rows [expr {int(20 * $dbu)}]
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
set spares {}
set clusters [dict create]
set misplaced {}
set clocked {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lappend spares $inst
  dict incr clusters [lindex [split [$inst getName] _] 1]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] + $pin_rows && [$box xMax] <= [$die xMax] - $pin_rows &&
    [$box yMin] >= [$die yMin] + $pin_rows && [$box yMax] <= [$die yMax] - $pin_rows}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set outline [$macro getBBox]
    if {[overlaps $box [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $halo}] \
        [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $halo}]]} { set inside 0 }
  }
  if {!$inside} { lappend misplaced [$inst getName] }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && ($net eq "NULL" || [llength [$net getITerms]] == 0 || ![string match spare_*_low_* [$net getName]])} {
      lappend clocked [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
judge [expr {[llength $spares] > 0}] "[llength $spares] spare cells in [dict size $clusters] clusters"
judge [expr {[llength $misplaced] == 0}] "no spare cell in the pin rows or an SRAM halo [lrange $misplaced 0 4]"
judge [expr {[llength $clocked] == 0}] "every spare input on a spare tie net [lrange $clocked 0 4]"

# MACROS
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(BANK_MACRO)} { lappend banks $inst }
  if {$master eq $::env(BUFFER_MACRO)} { lappend buffers $inst }
}
judge [expr {[llength $banks] == 4 && [llength $buffers] == 2}] "four banks and two cell buffers"
set banks [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $banks]
foreach inst [lrange $banks 0 1] {
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax]}] \
    "[$inst getName] is [$inst getOrient], top at [um [$box yMax]] (north row R0 flush with the core)"
}
foreach inst [lrange $banks 2 3] {
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] eq "MX" && [$box yMin] == $notch_y + [$core yMin] - [$die yMin]}] \
    "[$inst getName] is [$inst getOrient], bottom at [um [$box yMin]] (lower row MX just above the notch)"
}
set orientations [lmap inst $buffers {$inst getOrient}]
judge [expr {$orientations eq {MX MX}}] "cell buffers side by side with their pins facing north ($orientations)"
foreach inst $buffers {
  judge [expr {[[$inst getBBox] yMin] == [$core yMin]}] "[$inst getName] flush with the south core edge"
}
foreach inst $buffers {
  set box [$inst getBBox]
  judge [expr {[$box xMax] <= $notch_x && [$box yMax] <= $notch_y + [$core yMin]}] "[$inst getName] lies in the south arm"
}
foreach inst [concat $banks $buffers] {
  set box [$inst getBBox]
  set grid [$tech getManufacturingGrid]
  judge [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$inst isFixed]}] \
    "[$inst getName] fixed on the manufacturing grid at [um [$box xMin]] [um [$box yMin]]"
}

# PINS
set band_bottom [[[lindex $banks 2] getBBox] yMax]
set band_top [[[lindex $banks 0] getBBox] yMin]
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    judge 0 "$name has one pin ([llength $pins])"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  dict set sides $name [list $side $x $y $layer]
}
set expected {
  {s_axis_* west} {clk west} {rst_n west} {scan_en west} {test_mode west}
  {m_axis_* east} {status_in* north} {scan_in* north} {status_out* south} {scan_out* south}
}
set misplaced 0
dict for {name place} $sides {
  lassign $place side x y layer
  set wanted ""
  foreach rule $expected {
    if {[string match [lindex $rule 0] $name]} { set wanted [lindex $rule 1]; break }
  }
  set layer_wanted [expr {$side in {north south} ? $::env(IO_PLACER_V) : $::env(IO_PLACER_H)}]
  if {$side ne $wanted || $layer ne $layer_wanted || $side eq "east" && $y < $notch_y} {
    puts "  $name on the $side edge on $layer at [um $x] [um $y], wanted $wanted on $layer_wanted"
    incr misplaced
  }
}
judge [expr {$misplaced == 0}] "every pin on its edge and layer ($misplaced are not)"
set mismatched {}
dict for {name place} $sides {
  if {![regexp {^(status|scan)_in(\[\d+\])$} $name -> chain bit]} continue
  set partner "${chain}_out$bit"
  if {![dict exists $sides $partner] || [lindex [dict get $sides $partner] 1] != [lindex $place 1]} {
    lappend mismatched $name
  }
}
judge [expr {[llength $mismatched] == 0}] "north and south pins at identical x [lrange $mismatched 0 4]"
set clock_y [lindex [dict get $sides clk] 2]
set middle [expr {($band_bottom + $band_top) / 2}]
judge [expr {abs($clock_y - $middle) <= $dbu}] "clk at [um $clock_y], band middle at [um $middle]"

# ROUTING LAYERS
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
judge [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5"}] "signal routing ends at $::env(MAX_ROUTING_LAYER)"
set high 0
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set supply_layers [$layer getName] 1 }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set level [[$decoder getLayer] getRoutingLevel]
    } else {
      continue
    }
    if {$level > $top} { incr high }
  }
}
judge [expr {$high == 0}] "no signal wire above $::env(MAX_ROUTING_LAYER) ($high shapes)"
judge [expr {![dict exists $supply_layers TopMetal2] && [dict exists $supply_layers TopMetal1]}] \
  "supply grid on [lsort [dict keys $supply_layers]], none on TopMetal2"
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  judge [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"}] "$net pins on [lsort -unique $layers]"
}

# SCAN CHAINS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach reached [buffered $net] {
      foreach pin [$reached getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD"} { set next [$pin getInst] }
      }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {[dict get $scan_flops $name]} break
    dict set scan_flops $name 1
    incr length
    set last $name
    set net [[$next findITerm Q] getNet]
  }
  set ends 0
  foreach reached [buffered $net] {
    if {"scan_out\[$chain\]" in [lmap bterm [$reached getBTerms] {$bterm getName}]} { set ends 1 }
  }
  judge [expr {$ends && $length > 0}] "chain $chain runs $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  judge [expr {![string match $::env(RESET_SYNC_CELLS) $last]}] "chain $chain does not end on a synchronizer ($last)"
}
set loose [dict keys [dict filter $scan_flops value 0]]
judge [expr {[llength $loose] == 0}] "every scan flop is on a chain ([llength $loose] are not) [lrange $loose 0 2]"
set enable_nets [dict create]
foreach net [buffered [[$block findBTerm scan_en] getNet]] { dict set enable_nets $net 1 }
set unenabled 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && ![dict exists $enable_nets [$pin getNet]]} { incr unenabled }
}
judge [expr {$unenabled == 0}] "every scan enable driven from scan_en ($unenabled are not)"

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }
