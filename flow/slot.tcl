# Cells and macros of the synthesized netlist against the derivative's slot

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    # Flops count at their scan twin's size
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(SLOT_AREA) slot_min slot_max
lassign $::env(KEEPOUT_SHARE) keepout_width keepout_height
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set free_area [expr {$width * $height * (1.0 - $keepout_width * $keepout_height)}]
set used [expr {$cell_area + $macro_area}]

puts [format "Slot: die %.2f x %.2f um, %.0f um2 (slot %s to %s um2), ratio %.3f" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_area $slot_min $slot_max \
    [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]]
puts [format "Slot: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "Slot: utilization %.1f%% outside the keep-out, %.1f%% over the whole core" \
    [expr {100.0 * $used / $free_area}] [expr {100.0 * $used / ($width * $height)}]]
if {$die_area < $slot_min || $die_area > $slot_max} {
    error "Slot: the die's area is outside the slot"
}
