# Picture of a layout from its DEF, for openroad with QT_QPA_PLATFORM=offscreen
# Environment: IMAGE_DEF, IMAGE_FILE, and the flow's LEF lists

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros, without the supply grid
set options {}
foreach {control value} {
    "Nets/Power" false "Nets/Ground" false "Instances/Physical/*" false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
