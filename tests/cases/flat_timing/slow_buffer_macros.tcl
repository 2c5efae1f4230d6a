# expect FAIL setup
# The slices' buffer macros are timed four times slower than their view,
# which the top's constraints do not derate.
set_timing_derate -late -cell_delay 4.0 [get_lib_cells */fakeram7_256x32]
