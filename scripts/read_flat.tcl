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

# PORT REFERENCE
# Port budgets count from the top's own registers, as in sign-off, where each
# slice is a view. Here the slices' registers are timed too, and they moved
# the core_clk mean 11 ps later at SS (release 1.3's layouts), which charged
# every input port path those 11 ps. The arrival helper that the SDC defines is
# therefore wrapped each time it is defined, to leave out the registers inside
# a partition.
proc wrap_clock_sinks {command code result op} {
  if {[lindex $command 1] ne "::clock_arrival::sinks" || [info exists ::wrapping_sinks]} {
    return
  }
  set ::wrapping_sinks 1
  catch {rename ::clock_arrival::sinks_flat {}}
  rename ::clock_arrival::sinks ::clock_arrival::sinks_flat
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::sinks_flat $clock] {
      dict for {pin time} $pins {
        if {![regexp {/.*/} [get_full_name $pin]]} {
          dict set found $corner $pin $time
        }
      }
    }
    return $found
  }
  unset ::wrapping_sinks
  incr ::wrapped_sinks
}
set ::wrapped_sinks 0
trace add execution proc leave wrap_clock_sinks

# CONSTRAINTS
# Port budgets count from the tree's mean arrival, as in the flow after the
# clock tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$::wrapped_sinks == 0} {
  puts "FAIL  port-reference      the SDC defined no clock arrival helper to wrap"
  exit 1
}
