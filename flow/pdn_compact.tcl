# Power grid of the derivative
#
# The base's layer plan, re-pitched to the 280.80 x 177.12 um die. The SoC's
# bumps over the slot stand 46.8 um apart in x (six a rail, alternating
# 23.4 um apart) and 44.28 um apart in y, in four rows centred on the die, so
# that each bump feeds the same 2,072 um2 as in the base. Every bump sits on
# an M9 strap of its rail, and each rail's M8 strap passes 1.38 um from every
# bump row, ground below and power above. On the base's widths the drop was
# 1.55% per rail, so the M8 straps are widened to the 1.0 um spacing that
# wide M8 needs, and each bumped M9 strap gets a second one 11.7 um east of
# it, which adds conductance along the straps towards the bump rows.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 10.8 -offset 5.4

# Eight M8 straps of each rail between two bump rows
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -pitch 5.535 -offset 1.995
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 46.8 -offset 9.54

# Second M9 straps, between the bumps
if {$::env(PDN_M9_BETWEEN)} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 46.8 -offset 21.24
}

# Via pitches
# The default cut arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules of the PDK, so their pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM macros
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
