# CLOCK WIRES
# The tree is built for the trunk layer's resistance rather than the
# platform's average clock wire, which is several times higher.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# CLOCK GATE DRIVE
# The x1 clock gate drives the gated tree's root buffer at 42 ps of slew at
# SS, over the 40 ps clock limit, and makes the gated branch the longest in
# the tree. Every clock gate takes a stronger cell of the same function here,
# since the dont-use list keeps the repairs from sizing clock gates.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    puts "clock gate: [$inst getName] is now $::env(CLOCK_GATE_CELL)"
  }
}

# REPAIR PRICE
# The router's own price setting for the repair after the tree is kept with
# the tool settings.
if {[info exists ::env(PNR_CTS_HOOK)] && $::env(PNR_CTS_HOOK) ne ""} {
  source $::env(PNR_CTS_HOOK)
}
