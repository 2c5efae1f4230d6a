# SCAN ENABLE IN THE LAYOUT
# The layout leaves scan_en free, so that the chains keep their SI wiring
# through timing repair. scan_en is static in the functional mode and shift
# runs at 5 ns, so setup from scan_en is not timed here. Hold on it is still
# checked and repaired. The shift paths into SI are timed at the functional
# clock, which keeps the chain ends short for the slice's timing views.
set_false_path -setup -from [get_ports scan_en]
