# deliberate test bug: the clock buffer at the clk pin is swapped for the weakest buffer of the kit
read_db build/flow/6_final.odb
set block [ord::get_db_block]
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  set buffer [$pin getInst]
  if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    puts "weak_clock_root: [$buffer getName] [[$buffer getMaster] getName] becomes sg13g2_buf_1"
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
  }
}
write_db build/flow/6_final.odb
