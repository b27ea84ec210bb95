# Core outline from the synthesized area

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

# Size
# The keep-out holds no cell, so the target utilization divides the core area
# outside it. The core is widened where the macro row and the keep-out would
# not fit side by side, which lowers the utilization below the target.
lassign $::env(KEEPOUT_SHARE) keepout_width keepout_height
set free_share [expr {1.0 - $keepout_width * $keepout_height}]
set target [expr {$::env(FREE_AREA_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $target / $free_share}]
set ratio $::env(CORE_ASPECT_RATIO)
set width [expr {sqrt($core_area / $ratio)}]

# The north row holds the 256x128 macros in facing pairs, a channel to a pair.
set row_length 0.0
set row_macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram_256x128"} {
        set row_length [expr {$row_length + [$master getWidth] / double($dbu)}]
        incr row_macros
    }
}
set row_length [expr {$row_length + $row_macros / 2 * $::env(MACRO_CHANNEL)}]
set least_width [expr {($row_length + 2.0) / (1.0 - $keepout_width)}]
if {$width < $least_width} {
    puts "Outline: widened from [format %.1f $width] um to fit the macro row beside the keep-out"
    set width $least_width
}

# Snap to the placement grid
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)
set width [expr {ceil($width / $site_width) * $site_width}]
# Eight rows make a whole number of M4 pitches, which puts the north macro
# row, flush with the core's top edge, on the tracks.
set height [expr {round($width * $ratio / (8 * $row_height)) * 8 * $row_height}]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]

set free_area [expr {$width * $height * $free_share}]
puts [format "Outline: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: core %.3f x %.3f um, die %s" $width $height $::env(DIE_AREA)]
puts [format "Outline: utilization %.1f%% outside the keep-out, %.1f%% over the whole core" \
    [expr {100.0 * ($cell_area + $macro_area) / $free_area}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
