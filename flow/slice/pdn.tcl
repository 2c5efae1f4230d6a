# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps. The M6 straps are the slice's supply pins,
# which the top reaches from M7.
# The rails dominate the static drop: at sign-off's sheet resistances a rail
# (M1 and M2 together) takes about 28 ohm per um, so a clock buffer 4.5 um
# from the nearest via stack dropped 7.1 mV, 1.01% of the supply, against
# the slice's 0.5% (route-13r); 2.2 mV of that fell in the via stack and
# 4.9 mV along the rail. The M5 straps therefore stand every 1.8 um: every
# cell lies within 0.9 um of a via stack in open rows, and within about
# 1.5 um at the ends of the rows in the SRAM pin channels, where the rows
# stop 1.08 um short of the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs carry VDD and VSS on M4. The core's M5 straps cross them.
define_pdn_grid -name sram -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
