# Utilization of the fixed outline by the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, with every flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Free area of the core
# The keep-out holds no cell, so the target utilization divides the core area
# outside it.
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
lassign $::env(KEEPOUT_SHARE) keepout_width keepout_height
set free_area [expr {$width * $height * (1.0 - $keepout_width * $keepout_height)}]

set used [expr {$cell_area + $macro_area}]
puts [format "Outline: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: fixed core %.3f x %.3f um, die %s" $width $height $::env(DIE_AREA)]
puts [format "Outline: utilization %.1f%% outside the keep-out (target %s%%), %.1f%% over the whole core" \
    [expr {100.0 * $used / $free_area}] $::env(FREE_AREA_UTILIZATION) [expr {100.0 * $used / ($width * $height)}]]
