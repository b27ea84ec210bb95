# Congestion map of a layout at global route, for openroad with
# QT_QPA_PLATFORM=offscreen
# Environment: IMAGE_DEF, IMAGE_FILE, and the flow's LEF lists and layers

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Global route with the flow's layers and capacity
source flow/global_route.tcl
global_route -allow_congestion

# Routing congestion over the cells, without the supply grid and fillers
set options {}
foreach {control value} {
    "Nets/Power" false "Nets/Ground" false "Nets/Signal" false "Nets/Clock" false
    "Instances/Physical/*" false "Heat Maps/Routing Congestion" true
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
