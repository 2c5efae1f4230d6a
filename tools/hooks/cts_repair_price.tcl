# REPAIR PRICE
# From the tree on, setup repair may spend up to 20% of cell area for 1% of
# the period. The core has room for it, and at the default price the repair
# after the tree traded slack for area and ended 34 ps worse. Ends that stay
# out of reach no longer stop the repair of the others.
set_opt_config -area_per_period 20 -close_reachable 1
