# SRAM CLOCK PINS
# The tree builder would put the tap store on a macro tree of its own,
# clocked well apart from its flops. Its clock pins are set aside here and
# joined to the register tree once that is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
if {[llength $::sram_clock_pins] != 4} {
  error "expected 4 tap-store clock pins, found [llength $::sram_clock_pins]"
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins set aside"

# CLOCK SLEW AIM
# The tree aims at 30 ps, under the specification's 40 ps, since routing and
# the tap-store branches add to it. The SDC sourced after the tree restores
# the limit.
set_max_transition -clock_path 30 [all_clocks]
