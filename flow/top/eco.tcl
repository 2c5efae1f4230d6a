source $::env(FLOW_SCRIPTS)/eco_hold.tcl

# A second round under the functional constraints, with scan_en and
# scan_mode held at 0 as sign-off holds them, then the setup swaps and the
# sizing. The round's hold margin was made wider when this session read 5 ps
# more hold slack than sign-off and flat timing on troute-29 and troute-30.
# Since troute-36 it extracts as sign-off does. The margin stays at 12 ps;
# whether it can come down was not tried.
# Area recovery between the rounds, as in the slice (flow/eco_area.tcl).
source $::env(FLOW_SCRIPTS)/eco_area.tcl
set ::env(ECO_ROUND) 2
set ::env(FLOW_SDC_FILES) $::env(ECO_SIGNOFF_SDC)
set ::env(ECO_HOLD_MARGIN) $::env(ECO_SIGNOFF_HOLD_MARGIN)
source $::env(FLOW_SCRIPTS)/eco_hold.tcl
source $::env(FLOW_SCRIPTS)/eco_setup.tcl
source $::env(FLOW_SCRIPTS)/eco_size.tcl

# The level must end the ECO within the transition limits that the timer
# knows (the SDC's and the views'), as the slice's does (flow/eco_vt.tcl).
set slew_violations [sta::max_slew_violation_count]
puts "eco: $slew_violations slew violations at the ECO's end"
if {$slew_violations > 0} {
  error "the ECO ends with $slew_violations slew violations"
}

# The pins on the notch's edges are drawn out to the outline last, once no
# wire will move.
source [file join [file dirname [info script]] pin_stubs.tcl]
