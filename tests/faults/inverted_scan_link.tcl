# deliberate test bug: an inverter joins one scan link, so the chains still trace but shift inverted bits
read_db build/flow/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set flop $inst
    break
  }
}
set input [$flop findITerm SCD]
set link [$input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_scan_inverter]
set inverted [odb::dbNet_create $block fault_scan_inverted]
$input disconnect
$input connect $inverted
[$inverter findITerm A] connect $link
[$inverter findITerm Y] connect $inverted
puts "inverted_scan_link: [$flop getName] now takes [$link getName] inverted"
write_db build/flow/3_place.odb
