# EXTRACTION AS SIGN-OFF READS IT
# Sign-off extracts the routed DEF with the open OpenROAD, which gives each
# cut the kit's via resistance and takes a non-default rule's wire at its
# layer's own width. The router's own extraction, with the rules' widths set
# to the layers' own, still read 3 to 4% more capacitance on plain nets
# (bsd_data[14] of route-25: 2.401 fF against sign-off's 2.317 fF, and
# core_clk 2.738 fF against 2.939 fF), and the ECO read the ten worst hold
# ends at FF 0.4 to 1.6 ps off sign-off. The router's extraction fails that
# step, so the open OpenROAD stands in for it: the layout goes over as DEF,
# flow/extract_open.tcl extracts it there, and the SPEF comes back.
proc extract_as_signoff {spef} {
  set def [file rootname $spef]_extract.def
  write_def $def
  set log [file rootname $spef]_extract.log
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef.new
  if {[catch {exec $::env(EXTRACTOR) -no_splash -no_init -threads 4 -exit \
                $::env(FLOW_SCRIPTS)/extract_open.tcl > $log 2>@1} message]} {
    error "extraction failed, see $log: $message"
  }
  if {![file exists $spef.new] || ![string match "*EXTRACTED*" [exec tail -n 1 $log]]} {
    error "extraction wrote no SPEF, see $log"
  }
  file rename -force $spef.new $spef
  file delete $def
}

# Parasitics reach timing through a SPEF, one reading for each corner. An
# SDC read after the wires may set loads and port budgets that the timer's
# reduced wire models don't take up, so sign-off reads the SPEF again after
# the SDC, and so does eco_read_spef.
proc eco_extract {name} {
  extract_as_signoff $::env(RESULTS_DIR)/$name.spef
  eco_read_spef $name
}

proc eco_read_spef {name} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# ONE MODE A CORNER
# Sign-off times each corner in a session of its own, and the SDC's port
# budgets count there from a register chosen at that corner
# (constraints/port_reference.tcl). With both corners in one mode, a port
# delay has one reference register for both, and the session read the ends of
# the corner that the register was not chosen at up to 0.66 ps off sign-off.
# So each corner gets a mode of its own, which reads the constraints with
# only its own corner timed. The first new mode takes over the session's
# default one, whose constraints are dropped; its scenes stay, with no clock,
# and the new scenes take their names.
proc eco_corner_modes {} {
  if {[info exists ::eco_corner_modes]} {
    return
  }
  set_mode eco_unused
  foreach corner $::env(CORNERS) {
    set_mode $corner
    define_scene $corner -mode $corner -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  set ::eco_corner_modes 1
}

proc eco_read_sdc {files} {
  eco_corner_modes
  foreach corner $::env(CORNERS) {
    foreach sdc $files {
      read_sdc -mode $corner $sdc
    }
    set_mode $corner
    set_propagated_clock [all_clocks]
  }
}
