# expect FAIL VDD
# Every slice draws ten times its sign-off power.
set slice_power_mw [expr {10.0 * $slice_power_mw}]
