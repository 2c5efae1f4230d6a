# expect FAIL data-slew-free
# Every buffer of the scan enable's tree is swapped for the weakest buffer.
# Both modes hold scan_en by case analysis, so only the check's second pass,
# without case analysis, can see these nets.
set weakest [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set swapped 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $weakest
      incr swapped
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "case: $swapped scan enable buffers made weakest"
