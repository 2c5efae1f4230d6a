# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the clock tree. We repair once here
# too, on estimated wires, so that the placed timing shows what the RTL must
# fix rather than what sizing alone can mend.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
