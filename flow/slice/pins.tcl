# PORT GROUPS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {$names eq ""} {
    error "no port matches $patterns"
  }
  return $names
}

# NORTH EDGE
# Broadcasts, pass control and the clock come from the backbone or from the
# strip under the top region.
set north [ports_matching $block {bsmp_* bsd_* ctl_* core_clk core_rst_n}]
set_io_pin_constraint -pin_names $north -region top:2-[expr {$width - 2}]

# EAST EDGE, NORTH END
# The update bus and the tap-set load face the top region's corner.
set east [ports_matching $block {upd_* cfg_*}]
set_io_pin_constraint -pin_names $east -region right:[expr {$height / 2}]-[expr {$height - 2}]

# SOUTH EDGE
# Scan pins may sit anywhere along the south edge, under the SRAM rows too,
# since the macros leave M5 free. A chain over the SRAMs ends just above
# them, and its pins then lie straight below it rather than 100 um away.
set south [ports_matching $block {scan_*}]
set_io_pin_constraint -pin_names $south -region bottom:2-[expr {$width - 2}]
