# expect FAIL clock-slew
# Every buffer of the clock tree is swapped for the weakest buffer.
set weakest [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst swapMaster $weakest
  }
}
