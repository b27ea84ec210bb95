# Rows, keep-out, blockages and taps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Keep-out at the northeast corner
# It holds no rows, no cells and no wiring on M1 to M7, and its edges lie on
# the site and row grid. One more row is left out below it, because the M5
# straps stop at its edge and could not reach that row's upper rail.
lassign $::env(KEEPOUT_SHARE) keepout_width keepout_height
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set keepout_x0 [expr {[$core xMax] - int(ceil([$core dx] * $keepout_width / $site_width)) * $site_width}]
set keepout_y0 [expr {[$core yMax] - int(ceil([$core dy] * $keepout_height / $row_height)) * $row_height}]
set keepout_x1 [$core xMax]
set keepout_y1 [$core yMax]
set rowless_y0 [expr {$keepout_y0 - $row_height}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $rowless_y0 || [$box xMax] <= $keepout_x0} continue
    set origin [$row getOrigin]
    set sites [expr {($keepout_x0 - [lindex $origin 0]) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
    }
}

create_blockage -region [list [microns $keepout_x0] [microns $rowless_y0] [microns $keepout_x1] [microns $keepout_y1]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Rows around the macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 13.5

# Channels and strips between macros
# A gap between two macros that leaves rows of 14 um or more inside the halos
# is a channel: it gets a soft blockage, so that global placement keeps
# ordinary logic out and the SRAM input flops and hold buffers can still go
# there. Narrower gaps, also those beside the keep-out, would hold rows
# without taps and get a hard blockage. Wide gaps beside the keep-out stay
# open for placement.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [list macro [$inst getBBox]]
    }
}
set keepout [odb::Rect]
$keepout init $keepout_x0 $rowless_y0 $keepout_x1 $keepout_y1
lappend boxes [list keepout $keepout]

set least_row [expr {round(14.0 * $dbu)}]
foreach item $boxes {
    lassign $item west_kind west
    set nearest ""
    foreach other $boxes {
        lassign $other east_kind east
        if {[$east xMin] < [$west xMax]} continue
        if {[$east yMin] >= [$west yMax] || [$east yMax] <= [$west yMin]} continue
        if {$nearest eq "" || [$east xMin] < [[lindex $nearest 1] xMin]} {
            set nearest $other
        }
    }
    if {$nearest eq ""} continue
    lassign $nearest east_kind east
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {$gap <= 0} continue
    set bottom [expr {max([$west yMin], [$east yMin])}]
    set top [expr {min([$west yMax], [$east yMax])}]
    set region [list [microns [$west xMax]] [microns $bottom] [microns [$east xMin]] [microns $top]]
    set tapped [expr {$gap - 2 * round($halo_x * $dbu) >= $least_row - round(0.5 * $dbu)}]
    if {!$tapped} {
        create_blockage -region $region
        puts "Strip: hard blockage over $region"
    } elseif {$west_kind eq "macro" && $east_kind eq "macro"} {
        create_blockage -region $region -soft
        puts "Channel: soft blockage over $region"
    }
}

# Taps
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y
