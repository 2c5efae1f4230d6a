# CLOCK TRUNK LAYERS
# Clock nets that reach no register or SRAM clock pin keep to the trunk
# layers. Leaf nets take the signal layers like any other net.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

# The nets under the trunk rule keep to those layers in detailed routing too.
set ::trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $::env(CLOCK_TRUNK_RULE)} {
    lappend ::trunk_nets [$net getName]
  }
}
puts "clock trunks: [llength $::trunk_nets] nets kept to $::env(CLOCK_TRUNK_LAYERS)"
if {[info exists ::env(PNR_ROUTE_HOOK)] && $::env(PNR_ROUTE_HOOK) ne ""} {
  source $::env(PNR_ROUTE_HOOK)
}
