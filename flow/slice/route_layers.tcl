# CLOCK TRUNK LAYERS
# Clock nets that reach no register or SRAM clock pin keep to the trunk
# layers. Leaf nets take the signal layers like any other net.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
