# SCAN FLOP SWAP
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and Vt,
# with SE on scan_en. SI stays open until the chains are stitched after
# global placement. Flops with an asynchronous reset have no scan twin and
# are left alone; only the reset synchronizers use them.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_en port or net missing"
}
set enable_net [$enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_${flavor}]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"

# SCAN TIMING IN THE LAYOUT
read_sdc [file join [file dirname [info script]] scan_free.sdc]
