# CORNERS
# Each corner names the kit's corner in its make settings and in its Liberty file names.
dict set grade corner slow {kit WC liberty SS voltage 0.63 temperature 100}
dict set grade corner fast {kit BC liberty FF voltage 0.77 temperature 0}
dict set grade corner typical {kit TC liberty TT voltage 0.70 temperature 25}
dict set grade hold_corners {slow fast}

# DERATES
dict set grade derate ocv_cell 0.05
dict set grade derate ocv_net 0.05
dict set grade derate aging_cell_late 0.04              ;# setup and the hold capture clock
dict set grade derate typical_only_macro 0.10           ;# on top of aging

# CLOCKS
dict set grade uncertainty_ps {setup 21 hold 8}

# ELECTRICAL
dict set grade max_transition_ps {data 60 clock 40}

# CELLS
dict set grade vt {LVT RVT SLVT}
dict set grade slvt_max_pct 35
# DFFHQx4 and DFFLQx4 have no scan twin, so flops must come out as DFFHQN and be swapped to SDFH later.
dict set grade dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# MACROS
dict set grade macros npa_slice {fakeram7_256x32}
dict set grade macros npa_top {fakeram_256x64}

# ROUTING LAYERS
dict set grade layers npa_slice {signal {M2 M6} clock_trunk {M5 M6}}
dict set grade layers npa_top {signal {M2 M7} clock_trunk {M6 M7}}
dict set grade power_only_layers {M8 M9}

# FLOORPLAN
dict set grade utilization_pct npa_slice 62
dict set grade channel_max_um 12

# STATIC IR DROP
dict set grade ir_drop_pct {rail 2.0 npa_slice 0.5 npa_top 1.5}
