# SRAM macro placement
#
# The eight 256x128 macros form one row along the north edge, west of the
# keep-out. They stand in facing pairs, MY on the west and R0 on the east, so
# that both pin edges face a shared channel, and the pairs abut back to back.
# Node macros take the west end and Gaussian macros the east end. The 256x32
# macros form two facing pairs on the south edge, with their pins in the same
# channels as the Gaussian macros above them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

proc bank_macros {group} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [regexp {u_bank\[(\d+)\]} $name -> bank]
            && [regexp "\[./\]${group}/" $name]} {
            lappend found [list $bank $inst]
        }
    }
    return [lsort -integer -index 0 $found]
}

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# North row, west to east
set x $core_x0
set gauss_channels {}
foreach group {u_node u_gauss_lo} {
    foreach {west east} [bank_macros $group] {
        set west_inst [lindex $west 1]
        set east_inst [lindex $east 1]
        set y [expr {$core_y1 - [macro_height $west_inst]}]
        place_macro -macro_name [$west_inst getName] -location [list $x $y] -orientation MY
        set x [expr {$x + [macro_width $west_inst]}]
        if {$group eq "u_gauss_lo"} {
            lappend gauss_channels $x
        }
        set x [expr {$x + $channel}]
        place_macro -macro_name [$east_inst getName] -location [list $x $y] -orientation R0
        set x [expr {$x + [macro_width $east_inst]}]
    }
}

# South pairs, facing the channels of the Gaussian pairs
foreach {west east} [bank_macros u_gauss_hi] channel_x0 $gauss_channels {
    set west_inst [lindex $west 1]
    set east_inst [lindex $east 1]
    place_macro -macro_name [$west_inst getName] \
        -location [list [expr {$channel_x0 - [macro_width $west_inst]}] $core_y0] -orientation MY
    place_macro -macro_name [$east_inst getName] \
        -location [list [expr {$channel_x0 + $channel}] $core_y0] -orientation R0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "Macro %-28s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
