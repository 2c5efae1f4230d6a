# expect FAIL kinds
# The kind map loses its port buffers, which then fall in no kind.
set cell_kinds [lsearch -all -inline -not -exact -index 1 $cell_kinds "port buffers"]
