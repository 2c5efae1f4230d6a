# OPEN EXTRACTION
# Runs in the open OpenROAD, as flow/eco_extract.tcl says why. Reads the
# level's LEFs and the routed DEF, gives each cut layer the via resistance of
# the kit's RC settings (kohm there, ohm in the technology), and writes the
# SPEF of the kit's extraction rules.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set channel [open $::env(SET_RC_TCL)]
set settings [read $channel]
close $channel
set cuts 0
foreach {- layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $settings] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "the RC settings name a cut layer $layer that the technology lacks"
  }
  $tech_layer setResistance [expr {$kohm * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "no via resistance found in $::env(SET_RC_TCL)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACTED $cuts cut resistances"
