# Spare cell clusters, placed and fixed before the scan stitch
#
# Each cluster is named spare_<cluster>_<type>_<n>. A cluster on the plain
# grid is x<i>y<j>, after the grid square it serves (column i from the west,
# row j from the south). A square over control logic that late changes touch
# gets two clusters, x<i>y<j>a and x<i>y<j>b, on its diagonal a quarter of the
# pitch either side of its centre. SPARE_TABLE lists every spare cell with
# its master, place, cluster, the cluster's regions and a flop's clock.

# ORFS sources hooks inside a procedure
global block core vt columns rows step_x step_y row_spans row_orient row_height site_width site_origin ungated leeway

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster mix
# Flops are the scan twins that the scan swap makes, and every cell takes the
# flow's first threshold voltage.
set vt L
set gate_mix {
    inv INVx1 inv INVx1 nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1
    and4 AND4x1 or4 OR4x1 ao21 AO21x1 ao22 AO22x1 aoi22 AOI22x1 oai22 OAI22x1
    xor2 XOR2x1 buf BUFx2 buf BUFx2
}
set register_gates {ao22 AO22x1}
set flop_cell SDFHx1
set tie_cell TIELOx1
set tie_pin L

proc master {cell} {
    set found [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::vt]
    if {$found eq "NULL"} {
        error "Spares: no master ${cell}_ASAP7_75t_$::vt"
    }
    return $found
}

# Control logic that gets twice the density, by instance name
set dense_patterns {
    regs  {u_regs/*}
    trav  {u_trav/depth* u_trav/top_* u_trav/stack_ctx* u_trav/stack_used* u_trav/stack_live*
           u_trav/stack_abort* u_trav/in_flight* u_trav/at_limit*}
    ntest {u_ntest/cmp_valid* u_ntest/node_legal* u_ntest/mac_legal* u_ntest/outcome_valid* u_ntest/wants_*}
    out   {u_out/*}
}

# Grid squares
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
# A cluster stands at most a quarter of the pitch from its grid point, or is
# left out (over a macro, a channel or the keep-out).
set leeway [expr {$pitch / 4.0}]

proc square_of {x y} {
    set i [expr {min($::columns - 1, max(0, int(($x - [$::core xMin]) / $::step_x)))}]
    set j [expr {min($::rows - 1, max(0, int(($y - [$::core yMin]) / $::step_y)))}]
    return [list $i $j]
}

# Dense squares
# Cells stand where the first, skip-IO global placement put them. A square
# is dense for a group when it holds at least SPARE_DENSE_SHARE of the count
# in the group's fullest square.
set counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict for {group patterns} $dense_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                dict incr counts [list $group {*}[square_of $x $y]]
                break
            }
        }
    }
}
set regions [dict create]
foreach group [dict keys $dense_patterns] {
    set fullest 0
    dict for {key count} $counts {
        if {[lindex $key 0] eq $group} {
            set fullest [expr {max($fullest, $count)}]
        }
    }
    if {$fullest == 0} {
        error "Spares: no cell matches the $group group"
    }
    dict for {key count} $counts {
        if {[lindex $key 0] eq $group && $count >= $::env(SPARE_DENSE_SHARE) * $fullest} {
            dict lappend regions [lrange $key 1 2] $group
        }
    }
}

# Grid points
# A dense square's cluster that finds no room on the diagonal takes the other
# corner on its side of the square.
set points {}
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + ($i + 0.5) * $step_x}]
        set y [expr {[$core yMin] + ($j + 0.5) * $step_y}]
        if {[dict exists $regions [list $i $j]]} {
            set groups [dict get $regions [list $i $j]]
            set west [expr {$x - $step_x / 4}]
            set east [expr {$x + $step_x / 4}]
            set south [expr {$y - $step_y / 4}]
            set north [expr {$y + $step_y / 4}]
            lappend points [list x${i}y${j}a [list $west $south $west $north] $groups]
            lappend points [list x${i}y${j}b [list $east $north $east $south] $groups]
        } else {
            lappend points [list x${i}y${j} [list $x $y] grid]
        }
    }
}

# Free sites by row
# Rows are already cut around the macros and their halos and left out of the
# keep-out. Taps, every placement blockage (channels included) and placed
# spares take their spans out of each row.
proc subtract {spans cut_x0 cut_x1} {
    set result {}
    foreach span $spans {
        lassign $span x0 x1
        if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
            lappend result $span
            continue
        }
        if {$cut_x0 > $x0} {
            lappend result [list $x0 $cut_x0]
        }
        if {$cut_x1 < $x1} {
            lappend result [list $cut_x1 $x1]
        }
    }
    return $result
}

proc intersect {spans others} {
    set result {}
    foreach span $spans {
        lassign $span x0 x1
        foreach other $others {
            lassign $other y0 y1
            set lo [expr {max($x0, $y0)}]
            set hi [expr {min($x1, $y1)}]
            if {$lo < $hi} {
                lappend result [list $lo $hi]
            }
        }
    }
    return $result
}

set row_height 0
set site_width 0
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
    set site_origin [lindex [$row getOrigin] 0]
}

proc take {x0 y0 x1 y1} {
    set y [expr {[$::core yMin] + (($y0 - [$::core yMin]) / $::row_height) * $::row_height}]
    for {} {$y < $y1} {incr y $::row_height} {
        if {$y + $::row_height > $y0 && [dict exists $::row_spans $y]} {
            dict set ::row_spans $y [subtract [dict get $::row_spans $y] $x0 $x1]
        }
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free spot for a cluster: its rows stacked, left-aligned, with the
# cluster's lower left corner on the site grid
proc spot {x y width height_rows} {
    set best ""
    set ys [lsort -integer [dict keys $::row_spans]]
    for {set k 0} {$k + $height_rows <= [llength $ys]} {incr k} {
        set bottom [lindex $ys $k]
        set top [expr {$bottom + $height_rows * $::row_height}]
        if {[lindex $ys [expr {$k + $height_rows - 1}]] != $top - $::row_height} continue
        if {abs(($bottom + $top) / 2.0 - $y) > $::leeway} continue
        set free [dict get $::row_spans $bottom]
        for {set r 1} {$r < $height_rows} {incr r} {
            set free [intersect $free [dict get $::row_spans [lindex $ys [expr {$k + $r}]]]]
        }
        foreach span $free {
            lassign $span lo hi
            set lo [expr {$::site_origin + int(ceil(double($lo - $::site_origin) / $::site_width)) * $::site_width}]
            if {$hi - $lo < $width} continue
            set left [expr {round($x - $width / 2.0)}]
            set left [expr {$::site_origin + round(double($left - $::site_origin) / $::site_width) * $::site_width}]
            set left [expr {min(max($left, $lo), $lo + (($hi - $width - $lo) / $::site_width) * $::site_width)}]
            set distance [expr {hypot($left + $width / 2.0 - $x, ($bottom + $top) / 2.0 - $y)}]
            if {$distance <= $::leeway && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $left $bottom]
            }
        }
    }
    return $best
}

# Ungated flops and their clock nets
# A flop is ungated when its clock pin sits on a clock port's own net.
set ungated {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
        lassign [$inst getLocation] x y
        lappend ungated [list $x $y $net]
    }
}
if {![llength $ungated]} {
    error "Spares: no ungated flop found"
}
set clock_nets [dict create]
foreach port {core_clk axi_clk} {
    dict set clock_nets $port [[$block findBTerm $port] getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]

proc nearest_clock {x y} {
    set best ""
    foreach flop $::ungated {
        lassign $flop flop_x flop_y net
        set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}

# Clusters
set table [open $::env(SPARE_TABLE) w]
puts $table [join {cell master x_um y_um orient cluster regions clock} \t]
set cluster_count 0
set cell_count 0
set cell_area 0.0
set dropped {}

foreach point $points {
    lassign $point cluster places groups
    lassign $places x y
    set cells $gate_mix
    set flop_clocks {}
    if {"regs" in $groups} {
        lappend cells {*}$register_gates
        set flop_clocks [list [dict get $clock_nets axi_clk] [dict get $clock_nets axi_clk] \
            [dict get $clock_nets core_clk] [dict get $clock_nets core_clk]]
    } else {
        set clock [nearest_clock $x $y]
        set flop_clocks [list $clock $clock]
    }
    foreach clock $flop_clocks {
        lappend cells flop $flop_cell
    }
    lappend cells tielo $tie_cell

    # One row of the cluster for each flop, widest cells first into the
    # shortest row
    set stack_rows [llength $flop_clocks]
    set members {}
    foreach {type cell} $cells {
        lappend members [list $type [master $cell] [[master $cell] getWidth]]
    }
    set row_width [lrepeat $stack_rows 0]
    set layout {}
    foreach member [lsort -integer -decreasing -index 2 $members] {
        set shortest 0
        for {set r 1} {$r < $stack_rows} {incr r} {
            if {[lindex $row_width $r] < [lindex $row_width $shortest]} {
                set shortest $r
            }
        }
        lappend layout [list {*}$member $shortest [lindex $row_width $shortest]]
        lset row_width $shortest [expr {[lindex $row_width $shortest] + [lindex $member 2]}]
    }
    set width [tcl::mathfunc::max {*}$row_width]

    set found ""
    foreach {x y} $places {
        set found [spot $x $y $width $stack_rows]
        if {$found ne ""} break
    }
    if {$found eq ""} {
        lappend dropped $cluster
        continue
    }
    lassign $found distance left bottom
    take $left $bottom [expr {$left + $width}] [expr {$bottom + $stack_rows * $row_height}]

    set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
    set index [dict create]
    set flop_index 0
    foreach member $layout {
        lassign $member type cell_master cell_width row offset
        set number [expr {[dict exists $index $type] ? [dict get $index $type] : 0}]
        dict set index $type [expr {$number + 1}]
        set inst [odb::dbInst_create $block $cell_master spare_${cluster}_${type}_$number]
        set row_y [expr {$bottom + $row * $row_height}]
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation [expr {$left + $offset}] $row_y
        $inst setPlacementStatus FIRM
        set clock_name ""
        incr cell_count
        set cell_area [expr {$cell_area + double($cell_width) * $row_height / $dbu / $dbu}]

        switch $type {
            tielo {
                [$inst findITerm $tie_pin] connect $tie_net
                $inst setDoNotTouch 1
            }
            flop {
                set clock [lindex $flop_clocks $flop_index]
                incr flop_index
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect $clock
                set clock_name [$clock getName]
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
        }
        puts $table [join [list [$inst getName] [$cell_master getName] \
            [format %.3f [expr {($left + $offset) / double($dbu)}]] [format %.3f [expr {$row_y / double($dbu)}]] \
            [$inst getOrient] $cluster [join $groups ,] $clock_name] \t]
    }
    $tie_net setDoNotTouch 1
    incr cluster_count
}
close $table

puts [format "Spares: %d clusters, %d cells, %.1f um2, on a %d by %d grid of %.1f by %.1f um" \
    $cluster_count $cell_count $cell_area $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
foreach {square groups} $regions {
    puts "Spares: square x[lindex $square 0]y[lindex $square 1] dense for [join $groups {, }]"
}
if {[llength $dropped]} {
    puts "Spares: no free spot within [format %.1f [expr {$leeway / $dbu}]] um for [join $dropped {, }]"
}
