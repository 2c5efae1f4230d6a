# SCAN MODE IN THE TOP'S LAYOUT
# The committed SDCs hold scan_mode by case analysis, and the layout tools
# then leave the nets behind it untimed, slews included: the scan_mode fan-out
# to the slices and the reset bypass muxes kept an INVx1 on a 51 um wire at
# 89.7 ps of transition at SS in sign-off, against 60 ps (run troute-18),
# while the flow read none. The layout therefore leaves scan_mode free, so
# that design repair sees those nets. scan_mode is static in every mode, so
# no path from it is timed here, for setup or for hold.
set_false_path -from [get_ports scan_mode]
