# expect FAIL trunk-layers
# Every net of the clock tree above the registers is routed as a star from
# its driver, horizontal on M2 and vertical on M3.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set horizontal [$tech findLayer M2]
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "M2" && [[$via getTopLayer] getName] eq "M3"} {
    set step $via
  }
}

foreach net [$block getNets] {
  if {[$net getName] ne "core_clk" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    set driver [list $x $y]
  }
  if {$driver eq ""} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  lassign $driver x0 y0
  foreach load $loads {
    lassign $load x1 y1
    $encoder newPath $horizontal ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y0
    $encoder addTechVia $step
    $encoder addPoint $x1 $y1
  }
  $encoder end
}
