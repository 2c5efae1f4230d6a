source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# SCAN OUTPUT GATING
# In the functional mode a scan output only shows the last flop of its chain,
# yet it is timed to its port budget: chain ends in slice 2 and by the tap
# store missed setup to their scan_out ports by up to 29.6 ps in flat timing
# (troute-23). Each scan_out port is driven through an AND with scan_mode, so
# it holds 0 in the functional mode, where scan_mode is 0, and a buffer stands
# between each gate and its port, as at every port. Both are kept from timing
# repair, which would otherwise rebuild a gate into other logic and lose the
# name that the chain checks follow.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} {
  error "scan_mode drives nothing"
}
set gated 0
set gates {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set chain_end [$bterm getNet]
  if {$chain_end eq "NULL"} {
    error "[$bterm getName] is not connected"
  }
  set driver ""
  foreach iterm [$chain_end getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "[$bterm getName] has no driver"
  }
  # The net keeps the port's name from synthesis. Left so, it reads as the
  # port again where the netlist is written by net name, and the gate closes a
  # loop through the port.
  if {[$chain_end getName] eq [$bterm getName]} {
    $chain_end rename "scan_chain_end_$index"
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set box [$driver getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $bterm disconnect
  $bterm connect $port_net
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  lappend gates $gate $buffer
  incr gated
}
global_connect
foreach gate $gates {
  $gate setDoNotTouch 1
}
puts "scan chain outputs gated by scan_mode: $gated"
