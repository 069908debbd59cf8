# Writes the die, the obstructions, the macros, the cells, the spares and the top supply straps of a
# database as plain boxes in micrometres, for scripts/layout_picture.py.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc emit {out kind box dbu} {
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# OUTLINE AND KEEP-OUTS
emit $out die [$block getDieArea] $dbu
foreach obstruction [$block getObstructions] {
  emit $out obstruction [$obstruction getBBox] $dbu
}

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    emit $out macro [$inst getBBox] $dbu
  } elseif {[string match spare_* [$inst getName]]} {
    # A spare is drawn 6 um larger on every side, so that its cluster shows at the picture's size.
    set box [$inst getBBox]
    set margin [expr {6 * $dbu}]
    puts $out [format "spare %.2f %.2f %.2f %.2f" \
      [expr {([$box xMin] - $margin) / double($dbu)}] [expr {([$box yMin] - $margin) / double($dbu)}] \
      [expr {([$box xMax] + $margin) / double($dbu)}] [expr {([$box yMax] + $margin) / double($dbu)}]]
  } else {
    emit $out cell [$inst getBBox] $dbu
  }
}

# TOP SUPPLY STRAPS
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "TopMetal1"} {
        emit $out strap $wire $dbu
      }
    }
  }
}
close $out
