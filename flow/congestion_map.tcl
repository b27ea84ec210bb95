# Congestion map of a layout at global route, for openroad -gui with
# QT_QPA_PLATFORM=offscreen, since the map is filled only with the GUI
# Environment: IMAGE_DEF, CONGESTION_CSV, and the flow's LEF lists and layers

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Global route with the flow's layers and capacity
source flow/global_route.tcl
global_route -allow_congestion -verbose

# Usage over capacity of every routing tile, all layers together
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
