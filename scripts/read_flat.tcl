# LIBRARIES
# The partition's timing view and abstract give way to its netlist, so the
# views of its own SRAMs are read in their place.
set corner $::env(CHECK_CORNER)
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(FLAT_SLICE_LIBS)] {
  if {![string match npa_slice* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(FLAT_SLICE_LEFS)] {
  if {![string match npa_slice* [file tail $lef]]} {
    read_lef $lef
  }
}

# NETLISTS
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL  flat-design        $file does not exist"
    exit 1
  }
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier npa_top
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# PARASITICS
# Linking keeps the hierarchy and gives every partition instance but the
# first a module of its own (npa_slice_u_slice1 and so on).
set partitions [get_cells -filter "ref_name =~ npa_slice*" *]
if {[llength $partitions] == 0} {
  puts "FAIL  flat-design        no npa_slice instance in [file tail $::env(FLAT_TOP_NETLIST)]"
  exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# Port budgets count from the tree's mean arrival, as in the flow after the
# clock tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
