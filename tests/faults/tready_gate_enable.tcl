# deliberate test bug: the first clock gate of the output FIFO takes m_axis_tready as its enable
read_db build/flow/3_global_place.odb
set block [ord::get_db_block]
set ready [[$block findBTerm m_axis_tready] getNet]
foreach inst [$block getInsts] {
  if {[string match u_output_fifo.* [$inst getName]] && [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set enable [$gate findITerm GATE]
$enable disconnect
$enable connect $ready
puts "tready_gate_enable: [$gate getName] enabled by m_axis_tready"
write_db build/flow/3_global_place.odb
