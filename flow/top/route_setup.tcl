# NETS OVER THE SLICES
# No top net crosses a slice: no repeater can stand inside one, and a net
# across a slice runs 178 um unbuffered. The slices' abstract blocks M1 to
# M6, and M7 is blocked here over each slice, where only the power straps
# stay.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts "routing blockage: M7 over [$inst getName]"
  }
}

# CLOCK TRUNK LAYERS
set ::trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $::env(CLOCK_TRUNK_RULE)} {
    lappend ::trunk_nets [$net getName]
  }
}
puts "clock trunks: [llength $::trunk_nets] nets kept to $::env(CLOCK_TRUNK_LAYERS)"
if {[info exists ::env(PNR_ROUTE_HOOK)] && $::env(PNR_ROUTE_HOOK) ne ""} {
  source $::env(PNR_ROUTE_HOOK)
}
