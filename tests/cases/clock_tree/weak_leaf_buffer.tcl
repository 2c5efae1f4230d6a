# expect FAIL core_clk skew
# The leaf buffer with the most registers is swapped for the weakest buffer,
# so its registers are clocked late.
set weakest [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set chosen ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$loads > $most} {
    set chosen $inst
    set most $loads
  }
}
$chosen swapMaster $weakest
