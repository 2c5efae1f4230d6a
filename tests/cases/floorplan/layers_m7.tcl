# expect FAIL routing-layers
# level slice
# Slice settings that let signals reach M7.
set ::env(MAX_ROUTING_LAYER) M7
