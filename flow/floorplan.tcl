source flow/load.tcl

# NETLIST CLEAN-UP
# ABC's buffers go before sizing the outline, so that the area counts only logic.
remove_buffers
set logic_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr logic_cells }
}
puts "netlist without ABC buffers: $logic_cells cells"

# TIE CELLS
# Every tied pin gets its own tie cell, which the placer puts beside it.
foreach {cell port} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# SCAN FLOPS
# Scan flops go in before the power grid, because scan_replace crashes once the grid exists on this kit.
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin ne "NULL" && [$enable_pin getNet] eq "NULL"} {
    $enable_pin connect $scan_enable
  }
}

# AREA
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "scan netlist: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cell_count $cell_area $macro_area]

# OUTLINE
# The core is the die less a margin on every side, so the notch cuts as much from the core as from the die.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin_x [expr {int(ceil($::env(CORE_MARGIN) * $dbu / double($site_width))) * $site_width}]
set margin_y [expr {int(ceil($::env(CORE_MARGIN) * $dbu / double($row_height))) * $row_height}]

set target_core [expr {($cell_area * $::env(PLACE_AREA_GROWTH) + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(DIE_ASPECT)
set notch_share [expr {$::env(NOTCH_WIDTH) * $::env(NOTCH_HEIGHT) * $aspect}]
set mx [expr {double($margin_x) / $dbu}]
set my [expr {double($margin_y) / $dbu}]
set a [expr {$aspect - $notch_share}]
set b [expr {-(2.0 * $my * $aspect + 2.0 * $mx)}]
set c [expr {4.0 * $mx * $my - $target_core}]
set height_um [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set die_height [expr {int(ceil($height_um * $dbu / $row_height)) * $row_height}]
set die_width [expr {int(round($aspect * $die_height / $site_width)) * $site_width}]
puts [format "outline from this netlist at %s%% utilization: die %.2f x %.2f um" $::env(CORE_UTILIZATION) \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]

# FIXED OUTLINE
# Since RTL freeze the die is fixed (DIE_WIDTH and DIE_HEIGHT), so that later netlists keep the
# outline that neighbours plan around. The fixed size must lie on the site and row grid.
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set fixed_width [expr {round($::env(DIE_WIDTH) * $dbu)}]
  set fixed_height [expr {round($::env(DIE_HEIGHT) * $dbu)}]
  if {$fixed_width % $site_width != 0 || $fixed_height % $row_height != 0} {
    error "fixed die $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um is off the site grid"
  }
  set die_width $fixed_width
  set die_height $fixed_height
}
set notch_width [expr {int(ceil($::env(NOTCH_WIDTH) * $die_width / $site_width)) * $site_width}]
set notch_height [expr {int(ceil($::env(NOTCH_HEIGHT) * $die_height / $row_height)) * $row_height}]
set notch_x [expr {$die_width - $notch_width}]

set die_points [list 0 0 $notch_x 0 $notch_x $notch_height $die_width $notch_height $die_width $die_height 0 $die_height]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_height + $margin_y}]
set core_points [list $core_left $core_bottom $core_notch_x $core_bottom $core_notch_x $core_notch_y \
  $core_right $core_notch_y $core_right $core_top $core_left $core_top]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [lmap value $die_points {expr {double($value) / $dbu}}] \
  -core_area [lmap value $core_points {expr {double($value) / $dbu}}]

set core_l_area [expr {(double($core_right - $core_left) * ($core_top - $core_bottom) \
  - double($notch_width) * $notch_height) / ($dbu * $dbu)}]
puts [format "die %.2f x %.2f um, notch %.2f x %.2f um, L core %.0f um2, utilization before placement %.1f%%" \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
  [expr {double($notch_width) / $dbu}] [expr {double($notch_height) / $dbu}] \
  $core_l_area [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]

# TRACKS
# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, keep the router's pin access short.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(BANK_MACRO) $master]} { lappend banks [$inst getName] }
  if {[string match $::env(BUFFER_MACRO) $master]} { lappend buffers [$inst getName] }
}
set banks [lsort -dictionary $banks]
set buffers [lsort -dictionary $buffers]
if {[llength $banks] != 4 || [llength $buffers] != 2} {
  error "expected four point-table banks and two cell buffers, found [llength $banks] and [llength $buffers]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set buffer_master [[$block findInst [lindex $buffers 0]] getMaster]
set buffer_height [$buffer_master getHeight]

# Banks 0 and 1 face south from the north edge, banks 2 and 3 face north from just above the notch.
set north_y [expr {$core_top - $bank_height}]
set east_x [expr {$core_right - $bank_width}]
set places [list \
  [lindex $banks 0] $core_left $north_y R0 \
  [lindex $banks 1] $east_x $north_y R0 \
  [lindex $banks 2] $core_left $core_notch_y MX \
  [lindex $banks 3] $east_x $core_notch_y MX \
  [lindex $buffers 0] $core_left $core_bottom MX \
  [lindex $buffers 1] [expr {$core_notch_x - [$buffer_master getWidth]}] $core_bottom MX]
foreach {name x y orientation} $places {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# PIN ANCHORS
set bank_2 [[$block findInst [lindex $banks 2]] getBBox]
set bank_0 [[$block findInst [lindex $banks 0]] getBBox]
set bank_1 [[$block findInst [lindex $banks 1]] getBBox]
set upper_buffer [[$block findInst [lindex $buffers 1]] getBBox]
set anchors [dict create \
  band_middle [expr {([$bank_2 yMax] + [$bank_0 yMin]) / 2}] \
  input_gap [expr {([$upper_buffer yMax] + [$bank_2 yMin]) / 2}] \
  gap_middle [expr {([$bank_0 xMax] + [$bank_1 xMin]) / 2}]]

# PINS
set pin_order [open $::env(PIN_ORDER)]
while {[gets $pin_order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set pins {}
  foreach word [lrange $line 3 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} { lappend pins "$bus\[$bit\]" }
    } else {
      lappend pins $word
    }
  }
  lassign $line side anchor pitch
  regexp {^(\w+)([-+]\d+(\.\d+)?)?$} $anchor -> anchor_name offset
  if {$offset eq ""} { set offset 0 }
  set centre [expr {[dict get $anchors $anchor_name] + $offset * $dbu}]
  set step [expr {int(round($pitch * $dbu))}]
  set first_position [expr {$centre - $step * ([llength $pins] - 1) / 2}]

  if {$side in {north south}} {
    set layer $::env(IO_PLACER_V)
    set track_pitch [expr {int(round(0.48 * $dbu))}]
  } else {
    set layer $::env(IO_PLACER_H)
    set track_pitch [expr {int(round(0.42 * $dbu))}]
  }
  set index 0
  foreach pin $pins {
    set position [expr {$first_position + $index * $step}]
    set position [expr {int(round(double($position) / $track_pitch)) * $track_pitch}]
    set inset [expr {$dbu / 2}]
    switch $side {
      west  { set location [list $inset $position]; set size {1.0 0.2} }
      east  { set location [list [expr {$die_width - $inset}] $position]; set size {1.0 0.2} }
      north { set location [list $position [expr {$die_height - $inset}]]; set size {0.2 1.0} }
      south { set location [list $position $inset]; set size {0.2 1.0} }
    }
    place_pin -pin_name $pin -layer $layer -pin_size $size -force_to_die_boundary -placed_status \
      -location [lmap value $location {expr {double($value) / $dbu}}]
    incr index
  }
}
close $pin_order

# NOTCH KEEP-OUT
# The neighbouring decoder owns the notch, so no layer of ours may reach into it.
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x 0 $die_width $notch_height
  }
}

write_db $::env(STAGE_OUTPUT)
