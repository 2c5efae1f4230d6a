# expect FAIL data-slew
# Every buffer that drives a data net of more than eight loads is swapped
# for the weakest buffer.
set weakest [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] || ![string match BUFx* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 9} {
    $inst swapMaster $weakest
  }
}
