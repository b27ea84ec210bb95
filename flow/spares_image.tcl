# Picture of a layout's spare cells, or of the spares and nets that a change used
# Environment: IMAGE_DEF, IMAGE_FILE, optional IMAGE_HIGHLIGHT_FILE and
# IMAGE_OVERLAY_FILE, and the flow's LEF lists. Needs openroad -gui.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Highlight groups
set gate_group   0
set flop_group   1
set net_group    2
set unused_group 6

# Every spare cell
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
if {[llength $spares] == 0} {
    error "no instance named spare_* in $::env(IMAGE_DEF)"
}

# Names from the list, or every spare
set change [expr {[info exists ::env(IMAGE_HIGHLIGHT_FILE)] && $::env(IMAGE_HIGHLIGHT_FILE) ne ""}]
if {$change} {
    set channel [open $::env(IMAGE_HIGHLIGHT_FILE)]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $names] == 0} {
        error "$::env(IMAGE_HIGHLIGHT_FILE) names nothing"
    }
} else {
    set names {}
    foreach inst $spares {
        lappend names [$inst getName]
    }
}

# Highlights, and the box around them
set bounds {}
proc extend {box} {
    global bounds
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$bounds eq {}} {
        set bounds $corners
        return
    }
    lassign $bounds x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

set highlighted [dict create]
foreach name $names {
    set name [string trim $name]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        if {[[$inst getMaster] isSequential]} {
            gui::highlight_inst $name $flop_group
        } else {
            gui::highlight_inst $name $gate_group
        }
        dict set highlighted $name 1
        extend [$inst getBBox]
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$name is neither an instance nor a net of $::env(IMAGE_DEF)"
    }
    gui::highlight_net $name $net_group
    foreach iterm [$net getITerms] {
        extend [[$iterm getInst] getBBox]
    }
}
puts "spares: [llength $spares], highlighted: [dict size $highlighted] cells, [expr {[llength $names] - [dict size $highlighted]}] nets"

# The spares that a change left are shown too, in a darker colour.
if {$change} {
    foreach inst $spares {
        if {![dict exists $highlighted [$inst getName]]} {
            gui::highlight_inst [$inst getName] $unused_group
        }
    }
}

# Area: the die, or the change with a margin
# The register file's cells spread over the whole width of the die, so the
# change's picture is framed on the highlighted objects alone.
set die [$block getDieArea]
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$change} {
    set margin [expr {8 * $dbu}]
    lassign $bounds x0 y0 x1 y1
    set area [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
        [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
}
set area_um {}
foreach coordinate $area {
    lappend area_um [expr {double($coordinate) / $dbu}]
}
puts "area: $area_um um"

# Cells and macros without the supply grid, fill, routing, blockages or names
set options {}
foreach {control value} {
    "Nets/Power" false "Nets/Ground" false "Instances/Physical/*" false "Layers/*" false
    "Blockages/*" false "Misc/Instances/Names" false
} {
    lappend options -display_option [list $control $value]
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1280}]
save_image -area $area_um -width $width {*}$options $::env(IMAGE_FILE)

# Highlights alone, at half the width
# Shrinking the whole picture averages the small spare cells into their
# neighbours, so the highlights are drawn apart for a sharp overlay.
if {[info exists ::env(IMAGE_OVERLAY_FILE)] && $::env(IMAGE_OVERLAY_FILE) ne ""} {
    save_image -area $area_um -width [expr {$width / 2}] {*}$options \
        -display_option {"Instances/StdCells/*" false} -display_option {"Instances/Macro" false} \
        $::env(IMAGE_OVERLAY_FILE)
}
