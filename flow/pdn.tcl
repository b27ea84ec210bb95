# Power grid
#
# Drop budget: 2.5% of the typical corner's 0.70 V per rail, 17.5 mV, under
# the 3% limit. The block draws about 67 mW, 1.7 uA/um2 over the core, but
# the logic band under the macro row takes 53 mW in about 30,000 um2, so the
# grid is sized for 2.5 uA/um2. The SoC feeds each rail from bumps 43.2 um
# apart in x (one on each of the rail's M9 straps) and 48 um apart in y, so
# a bump carries 2.5 uA/um2 x 43.2 x 48 um = 5.2 mA.
#
# Sheet resistances (ohm/sq): M5 0.46, M6 0.38, M7 0.40 and M8 0.34 from the
# platform's layer resistances at minimum width, M9 0.40 as sign-off reads it.
# A layer of straps of width w at same-net pitch p conducts w / (Rs p) along
# them. A strap fed by the layer above every L drops J p (Rs / w) L^2 / 8.
#
#   M9 2.0 um at 43.2, M7 0.288 at 10.8 and M5 0.216 at 10.8 carry the
#   current along y to the bump rows: 0.116 + 0.067 + 0.043 = 0.226 S,
#   J 24^2 / (2 x 0.226) over the 24 um between rows             3.2 mV
#   M8 1.6 um at 6.0 carries it along x to the M9 straps:
#   0.78 S, J 21.6^2 / (2 x 0.78)                                 0.7 mV
#   spreading into the bump, out to 10 um, through
#   sqrt(0.226 x 0.78) = 0.42 S: 5.2 mA ln(10) / (2 pi 0.42)      4.5 mV
#   M6 0.288 um at 10.8 between M7 straps 10.8 apart             0.5 mV
#   M5 between M6 straps 10.8 apart                               0.8 mV
#   M1 and M2 rails between M5 straps 10.8 apart                  0.6 mV
#   via arrays, most of it at M5 to M6 (0.3 mA a crossing)        1.5 mV
#
# The sum, 11.8 mV (1.7%), leaves room for hot spots in the multiply-add
# cluster. M8 and M9 carry no signals, so they take most of the copper, and
# the grid takes about 7% of the M5 tracks and 9% of those on M6 and M7. M9
# is at the layer's 2.0 um maximum width, and its pitch is the bumps'. The M9
# straps are the block's supply pins.

# Supply nets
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

# The bump rows sit at 24 um plus multiples of 48 um from the die's edge.
# Each rail's M8 strap runs 1.5 um from every row, ground below and power
# above, so that a bump's current does not run along the narrow M9 strap
# before it reaches the mesh.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 6.0 -offset 2.34
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 43.2 -offset 10.8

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
# which the core's M6 straps join. The halo is kept below the rows' 2 um
# spacing from each macro, so that the core's M5 straps reach the first row.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
