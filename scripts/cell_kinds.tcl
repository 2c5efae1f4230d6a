# STAGE DATABASES
# In flow order. An instance belongs to the first of these databases that
# holds its name, since every step keeps the names of the cells that it
# resizes or moves, and the scan swap gives each scan flop its flop's name.
set cell_stages {
  1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
  4_1_cts 5_1_grt 5_2_route_pre_eco 5_2_route 5_3_fillcell 6_final
}

# KINDS
# Group, kind, origin, first stage, LEF class, master, instance name.
# Every instance of every stage database must match exactly one line.
#
# The repairs name their buffers alike at every stage (rebuffer, load_slew,
# hold), so the first stage tells them apart. The placer's own repair pass
# (timing-driven global placement, 3_3) works for the slew, load and fan-out
# limits and for the clock period at once, and its buffers are counted with
# the limits here. That split cannot be made exactly. Since the placer's
# repairs are no longer kept, the setup repair at placement and after the
# tree also mends slew (load_slew) and hold (hold) on the way, and its cells
# are counted with those kinds.
#
# No line takes latches. The chains are stitched within one clock domain and
# need no lock-up latch, so a latch would be new and fails the report.
set cell_kinds {
  {design logic "synthesis" 1_synth CORE {^(?!DFF|SDF|DHL|DLL|ICG)} {.*}}
  {design logic "scan output gates" 3_1_place_gp_skip_io CORE {^(AND2|BUF)} {^scan_out_(gate|buffer)_\d+$}}
  {design flip-flops "synthesis" 1_synth CORE {^(DFF|SDF)} {.*}}
  {design "clock gates" "synthesis" 1_synth CORE {^ICG} {.*}}
  {design "port buffers" "placement" 3_3_place_gp CORE {^(BUF|HB)} {^(input|output)\d+$}}
  {design "slew and fan-out buffers" "global placement" 3_3_place_gp CORE {^(BUF|HB|INV|CKINV)} {^rebuffer\d+$}}
  {design "slew and fan-out buffers" "repair after placement" 3_4_place_resized CORE {^(BUF|HB)} {^(load_slew|wire)\d+$}}
  {design "slew and fan-out buffers" "setup repair at placement" 3_5_place_dp CORE {^(BUF|HB)} {^(load_slew|wire)\d+$}}
  {design "slew and fan-out buffers" "repair after the tree" 4_1_cts CORE {^(BUF|HB)} {^(load_slew|wire)\d+$}}
  {design "slew and fan-out buffers" "repair after global routing" 5_1_grt CORE {^(BUF|HB)} {^(load_slew|wire)\d+$}}
  {design "setup repair" "buffers, floorplan" 2_1_floorplan CORE {^(BUF|HB|INV|CKINV)} {^rebuffer\d+$}}
  {design "setup repair" "buffers, placement" 3_5_place_dp CORE {^(BUF|HB|INV|CKINV)} {^rebuffer\d+$}}
  {design "setup repair" "rebuilt logic, placement" 3_5_place_dp CORE {.*} {^remap\d+$}}
  {design "setup repair" "buffers, clock tree" 4_1_cts CORE {^(BUF|HB|INV|CKINV)} {^rebuffer\d+$}}
  {design "setup repair" "rebuilt logic, clock tree" 4_1_cts CORE {.*} {^remap\d+$}}
  {design "setup repair" "buffers, global routing" 5_1_grt CORE {^(BUF|HB|INV|CKINV)} {^rebuffer\d+$}}
  {design "setup repair" "rebuilt logic, global routing" 5_1_grt CORE {.*} {^remap\d+$}}
  {design "clock tree" "tree builder" 4_1_cts CORE {^BUF} {^clkbuf_}}
  {design "clock tree" "tap-store clock buffers" 4_1_cts CORE {^BUF} {^sram_clkbuf_\d+$}}
  {design "hold buffers" "setup repair at placement" 3_5_place_dp CORE {^(BUF|HB)} {^hold\d+$}}
  {design "hold buffers" "clock tree" 4_1_cts CORE {^(BUF|HB)} {^hold\d+$}}
  {design "hold buffers" "global routing" 5_1_grt CORE {^(BUF|HB)} {^hold\d+$}}
  {design "hold buffers" "ECO after routing" 5_2_route CORE {^BUF} {^eco_hold\d*_\d+$}}
  {physical "tie cells" "floorplan" 2_1_floorplan {^CORE_TIE(HIGH|LOW)$} {^TIE(HI|LO)} {.*}}
  {physical "taps and end caps" "floorplan" 2_3_floorplan_tapcell CORE_WELLTAP {^TAPCELL} {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_}}
  {physical "fill cells" "fill" 5_3_fillcell CORE_SPACER {^FILLER} {^FILLER_}}
  {physical "decaps" "fill" 5_3_fillcell CORE_SPACER {^DECAP} {^FILLER_}}
  {macro "SRAM macros" "synthesis" 1_synth BLOCK {^fakeram} {.*}}
  {partition "hardened slices" "synthesis" 1_synth BLOCK {^npa_slice$} {.*}}
}
