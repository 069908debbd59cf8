# SPARE CELLS
# Each cluster holds the gates a late metal-only fix most often needs, as the function's own
# netlist uses them. Clusters split the placed logic into parts of equal cell count, so each unit
# gets clusters in proportion to its logic, and every cluster sits on the logic cell nearest the
# middle of its part.
set spare_clusters 48
set spare_kit {
  sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_dfrbpq_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_edge_keepout 25.0
set spare_pitch 6.0

# LOGIC POSITIONS
set die [$block getDieArea]
set keepout [expr {int($spare_edge_keepout * $dbu)}]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}

proc spare_split {points parts} {
  if {$parts == 1} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# ANCHORS
# The anchor is the part's cell nearest its centroid that keeps clear of the pin rows along the
# die edges. Legalization later keeps the cells out of the SRAM halos and the notch.
set anchors {}
foreach part [spare_split $logic $spare_clusters] {
  set cx [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / double([llength $part])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part])}]
  set best ""
  set best_distance Inf
  foreach point $part {
    lassign $point x y
    if {$x < [$die xMin] + $keepout || $x > [$die xMax] - $keepout || $y < [$die yMin] + $keepout || $y > [$die yMax] - $keepout} continue
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} { set best $point; set best_distance $distance }
  }
  if {$best eq ""} { error "spares: no anchor clear of the edges in a part of [llength $part] cells" }
  set units [dict create]
  foreach point $part {
    if {[regexp {^(u_[a-z_]+|g_lane)} [lindex $point 2] -> unit]} { dict incr units $unit }
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  lappend anchors [list {*}[lrange $best 0 1] $unit]
}

# CELLS AND TIES
# Inputs hang on tie cells of at most eight loads, so a fix cuts and reconnects them in metal.
# Gates and ties are dont_touch to keep repair off them. Flops stay free, because a dont_touch
# flop stops the tree builder, and with their clock and reset tied they join neither the tree nor a chain.
set pitch [expr {int($spare_pitch * $dbu)}]
set spare_count 0
set spare_area 0.0
set cluster 0
foreach anchor $anchors {
  lassign $anchor x y
  set name [format "spare_%02d" $cluster]
  set cells {}
  foreach {master_name count} $spare_kit {
    set master [[ord::get_db] findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set slot [llength $cells]
      set cell [odb::dbInst_create $block $master "${name}_[string map {sg13g2_ {}} $master_name]_$index"]
      $cell setLocation [expr {$x + ($slot % 4 - 2) * $pitch}] [expr {$y + ($slot / 4 - 1) * $pitch / 2}]
      $cell setPlacementStatus PLACED
      lappend cells $cell
    }
  }

  set inputs {}
  foreach cell $cells {
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
  }
  set tie_master [[ord::get_db] findMaster $spare_tie]
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie_index [expr {$first / $spare_tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master "${name}_tie_$tie_index"]
    $tie setLocation [expr {$x + ($tie_index - 2) * $pitch}] [expr {$y + 2 * $pitch / 2}]
    $tie setPlacementStatus PLACED
    # Verilog keeps nets and instances in one name space, so the net is not named after its tie.
    set net [odb::dbNet_create $block "${name}_low_$tie_index"]
    [$tie findITerm L_LO] connect $net
    foreach pin [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] { $pin connect $net }
    lappend cells $tie
  }

  # global_connect passes over dont_touch cells, so the supplies are joined first.
  global_connect
  foreach cell $cells {
    if {[[$cell getMaster] isSequential]} continue
    $cell setDoNotTouch 1
  }
  foreach cell $cells {
    incr spare_count
    set spare_area [expr {$spare_area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double($dbu * $dbu)}]
  }
  puts [format "spares: %s at (%.1f, %.1f) um, %d cells, among the registers of %s" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $cells] [lindex $anchor 2]]
  incr cluster
}
puts [format "spares: %d cells in %d clusters, %.1f um2" $spare_count $cluster $spare_area]
