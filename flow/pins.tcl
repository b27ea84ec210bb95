# Pin placement by edge
#
# Fill on the west edge below the macro row, splat on the east edge below the
# keep-out, and the rest on the south edge: the AXI4-Lite slave and the
# interrupt under the register file, the clocks and resets beside them, and
# scan east of the 256x32 macros.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins of an earlier layout
# A grade that must drop into the base's slot takes every signal pin's layer,
# shape and place from the base's routed DEF, and the placer then has none
# left to place.
if {[info exists ::env(PIN_PLACEMENT_DEF)] && $::env(PIN_PLACEMENT_DEF) ne ""} {
    set file [open $::env(PIN_PLACEMENT_DEF)]
    set text [read $file]
    close $file
    regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins
    set count 0
    foreach statement [split $pins ";"] {
        if {![regexp {^\s*-\s+(\S+)\s.*\+\s+USE\s+SIGNAL} $statement -> name]} continue
        if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement \
                -> layer x0 y0 x1 y1]} {
            error "Pins: no shape for $name in $::env(PIN_PLACEMENT_DEF)"
        }
        regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y
        set name [string map {\\ ""} $name]
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]] \
            -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        incr count
    }
    puts "Pins: $count signal pins placed as in $::env(PIN_PLACEMENT_DEF)"
    return
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set macro_row_bottom $die_height
set south_macro_west $die_width
set south_macro_east 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] > [$die dy] / 2} {
        set macro_row_bottom [expr {min($macro_row_bottom, [$box yMin] / double($dbu))}]
    } else {
        set south_macro_west [expr {min($south_macro_west, [$box xMin] / double($dbu))}]
        set south_macro_east [expr {max($south_macro_east, [$box xMax] / double($dbu))}]
    }
}
lassign $::env(KEEPOUT_SHARE) keepout_width keepout_height
set core [$block getCoreArea]
set keepout_bottom [expr {([$core yMax] - [$core dy] * $keepout_height) / $dbu}]
set edge_margin 5.0

proc pin_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# Fill, west
set_io_pin_constraint -pin_names [pin_names {fill_*}] \
    -region left:$edge_margin-[expr {$macro_row_bottom - $edge_margin}]

# Splat, east
set_io_pin_constraint -pin_names [pin_names {splat_*}] \
    -region right:$edge_margin-[expr {$keepout_bottom - $edge_margin}]

# AXI4-Lite and interrupt, south
set register_east [expr {$south_macro_west - 20.0}]
set_io_pin_constraint -pin_names [pin_names {s_axi_* irq}] \
    -region bottom:$edge_margin-$register_east

# Clocks and resets, south, beside the register file
set_io_pin_constraint -pin_names [pin_names {core_clk axi_clk core_rst_n axi_rst_n}] \
    -region bottom:$register_east-[expr {$south_macro_west - 2.0}]

# Scan, south
set_io_pin_constraint -pin_names [pin_names {scan_*}] \
    -region bottom:[expr {$south_macro_east + 2.0}]-[expr {$die_width - $edge_margin}]
