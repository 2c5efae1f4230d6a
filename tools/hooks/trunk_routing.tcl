# TRUNK LAYERS IN DETAILED ROUTING
# The layer range of the global router binds clock trunks only between the
# gcells of their pins. Within those gcells the detailed router ran short
# trunk nets between clustered buffers along M3 and M4 (261 um of the slice's
# 4,617 um of trunk on route-23). The range is given to each trunk net here,
# which both routers keep apart from the ways into pins.
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) $::trunk_nets
