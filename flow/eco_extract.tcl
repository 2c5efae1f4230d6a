# EXTRACTION AS SIGN-OFF READS IT
# Sign-off's extraction takes the wires of a non-default rule at their layer's
# own width: it gave clknet_0_core_clk of route-23 8.25 fF, where the flow's
# extraction at the rule's 0.12 and 0.16 um gave 14.1 fF and a fifth of the
# resistance, so the ECO read the slice's trunk 6 ps faster and its hold at
# the ports 5 ps better. The rules' widths are therefore set to the layers' own
# for the extraction alone, and put back before any wire is drawn again.
proc extract_as_signoff {spef} {
  set saved {}
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
      lappend saved $layer_rule [$layer_rule getWidth]
      $layer_rule setWidth [[$layer_rule getLayer] getWidth]
    }
  }
  set failed [catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]
  foreach {layer_rule width} $saved {
    $layer_rule setWidth $width
  }
  if {$failed} {
    error $message
  }
  write_spef $spef
}

# Parasitics reach timing through a SPEF, one reading for each corner.
proc eco_extract {name} {
  extract_as_signoff $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
