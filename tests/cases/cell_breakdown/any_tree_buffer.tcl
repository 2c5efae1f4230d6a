# expect FAIL kinds
# Every buffer of the clock tree stage counts as the tree's, so hold and
# setup buffers of that stage match two kinds.
lappend cell_kinds {design "clock tree" "any buffer" 4_1_cts CORE {^BUF} {.*}}
