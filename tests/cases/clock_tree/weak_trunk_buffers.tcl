# expect FAIL core_clk insertion
# Every buffer of the tree above the leaf buffers is swapped for a small one,
# which delays every register.
set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
    $inst swapMaster $small
  }
}
