# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.800 -offset 1.000
# Each rail has a strap every 10.8 um on M8 and M9, so that a bump pad of
# 16 um covers a strap of its rail wherever the pad lands.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.800 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between the M6 and M7 straps break the V6 cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays between M8 and M9 leave cuts off the grid.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The macros bring their supply on M4 rails across their width. The core's
# M5 straps pass over them and drop onto those rails.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
