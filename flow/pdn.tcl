# Power grid
#
# Strap pitch from the static drop limit of 3% per rail (21 mV at the typical
# corner's 0.70 V). We take 0.15 W/mm2 over the core, macros included, which is
# 2.2 uA/um2 at 0.70 V. A strap of width w and sheet resistance Rs, with
# same-net pitch p, fed by the layer above every L, drops J p (Rs / w) L^2 / 8
# at its middle. With the sheet resistances of the extraction rules:
#
#   M1/M2 rails   0.27 um rows, fed by M5 every 10.8 um     0.3 mV
#   M5  0.12 um   pitch 10.8, fed by M6 every 10.8 um       1.3 mV
#   M6  0.288 um  pitch 10.8, fed by M7 every 21.6 um       1.8 mV
#   M7  0.544 um  pitch 21.6, fed by M8 every 32.4 um       4.5 mV
#   M8  1.6 um    pitch 32.4, fed by M9 every 43.2 um       3.5 mV
#   via stacks at the crossings                             about 1 mV
#
# The sum, 12 mV (1.8%), leaves room for a power figure that comes out higher
# than the estimate. The M9 straps are the block's supply pins, so the
# supply reaches the whole block on M9.

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 32.4 -offset 8.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 43.2 -offset 10.8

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
# Their supply pins run across each macro on M4. The 256x32 macros are
# narrower than the core's M5 pitch, so every macro gets M5 straps of its own,
# which the core's M6 straps join.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 2.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
