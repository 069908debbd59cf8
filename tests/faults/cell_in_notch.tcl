# deliberate test bug: one standard cell of the placed block is moved into the notch
read_db build/flow/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set moved $inst
    break
  }
}
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMin] + 20000}]
puts "cell_in_notch: [$moved getName] moved into the notch"
write_db build/flow/3_place.odb
