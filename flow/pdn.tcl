# Power grid: M1 and M2 rails, M5 straps over core and macros, M8 and M9 straps fed from M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset [expr {$::env(PDN_M5_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -offset [expr {$::env(PDN_M8_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset [expr {$::env(PDN_M9_PITCH) / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default vias on M6 and M7 stand closer than the deck allows, and M8 to M9 needs a wider cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps across the M4 supply pins of every macro
define_pdn_grid -macro -default -name macros -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset [expr {$::env(PDN_M5_PITCH) / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen
