# Pin placement by edge
#
# Fill on the west edge below the macro row, splat on the east edge below the
# keep-out, and the rest on the south edge: the AXI4-Lite slave and the
# interrupt under the register file, the clocks and resets beside them, and
# scan east of the 256x32 macros.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
