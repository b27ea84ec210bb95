# Pin placement in the base's order
#
# The derivative keeps every signal pin of the base on the same edge and in
# the same order along it, with the base's layer and shape. Each edge is
# scaled piecewise between points that both layouts share: the die's corner,
# the bottom of the macro row (west), the bottom of the keep-out (east) and
# the east end of the south macros (south). A pin then moves to the nearest
# track, and on to the next free one if its neighbour is closer than the
# base's least pitch.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set file [open $::env(PIN_ORDER_DEF)]
set text [read $file]
close $file

# Base die, macro row and south macros
regexp {\nDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> base_x0 base_y0 base_x1 base_y1
regexp {\nCOMPONENTS [0-9]+ ;(.*?)\nEND COMPONENTS} $text -> components
set base_row_bottom $base_y1
set base_south_east 0
foreach statement [split $components ";"] {
    if {![regexp {^\s*-\s+\S+\s+(fakeram\S+)\s.*\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
            $statement -> master x y]} continue
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {$y > ($base_y1 - $base_y0) / 2} {
        set base_row_bottom [expr {min($base_row_bottom, $y)}]
    } else {
        set base_south_east [expr {max($base_south_east, $x + $width)}]
    }
}

set row_bottom [$die yMax]
set south_east 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] > [$die dy] / 2} {
        set row_bottom [expr {min($row_bottom, [$box yMin])}]
    } else {
        set south_east [expr {max($south_east, [$box xMax])}]
    }
}

# Keep-out bottom of each layout, by the same share of its core
lassign $::env(KEEPOUT_SHARE) keepout_width keepout_height
set keepout_bottom [expr {[$core yMax] - [$core dy] * $keepout_height}]
set base_core_y1 [expr {$base_y1 - ([$die yMax] - [$core yMax])}]
set base_core_dy [expr {$base_core_y1 - ($base_y0 + [$core yMin] - [$die yMin])}]
set base_keepout_bottom [expr {$base_core_y1 - $base_core_dy * $keepout_height}]

# Scale points of each edge, base to derivative
set scale(west)  [list 0 0 $base_row_bottom $row_bottom]
set scale(east)  [list 0 0 $base_keepout_bottom $keepout_bottom]
set scale(south) [list 0 0 $base_south_east $south_east $base_x1 [$die xMax]]

proc scaled {points value} {
    foreach {from0 to0 from1 to1} [lrange $points 0 3] break
    set index 2
    while {$value > $from1 && $index + 3 < [llength $points]} {
        set from0 $from1
        set to0 $to1
        set from1 [lindex $points [expr {$index + 2}]]
        set to1 [lindex $points [expr {$index + 3}]]
        incr index 2
    }
    expr {$to0 + ($value - $from0) * double($to1 - $to0) / ($from1 - $from0)}
}

# Base pins by edge
regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins
foreach side {west east south north} {
    set edge_pins($side) {}
}
foreach statement [split $pins ";"] {
    if {![regexp {^\s*-\s+(\S+)\s.*\+\s+USE\s+SIGNAL} $statement -> name]} continue
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement \
            -> layer x0 y0 x1 y1]} {
        error "Pins: no shape for $name in $::env(PIN_ORDER_DEF)"
    }
    regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y
    set x [expr {$x + ($x0 + $x1) / 2.0}]
    set y [expr {$y + ($y0 + $y1) / 2.0}]
    set margin [expr {max(abs($x1 - $x0), abs($y1 - $y0))}]
    if {$x - $base_x0 <= $margin} {
        set side west
        set along $y
        set across [expr {$x - $base_x0}]
    } elseif {$base_x1 - $x <= $margin} {
        set side east
        set along $y
        set across [expr {$base_x1 - $x}]
    } elseif {$y - $base_y0 <= $margin} {
        set side south
        set along $x
        set across [expr {$y - $base_y0}]
    } else {
        error "Pins: $name is not on the west, east or south edge of $::env(PIN_ORDER_DEF)"
    }
    lappend edge_pins($side) [list $along [string map {\\ ""} $name] $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}] $across]
}

# Tracks of a pin layer across its edge
proc track_grid {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$direction eq "y"} {
        return [list [lindex [$grid getGridPatternY 0] 0] [lindex [$grid getGridPatternY 0] 2]]
    }
    return [list [lindex [$grid getGridPatternX 0] 0] [lindex [$grid getGridPatternX 0] 2]]
}

set count 0
foreach side {west east south} {
    set placed [lsort -real -index 0 $edge_pins($side)]
    if {$placed eq ""} continue
    set least_gap 0
    foreach first [lrange $placed 0 end-1] second [lrange $placed 1 end] {
        set gap [expr {[lindex $second 0] - [lindex $first 0]}]
        if {$least_gap == 0 || $gap < $least_gap} {
            set least_gap $gap
        }
    }
    set previous ""
    foreach pin $placed {
        lassign $pin along name layer width height across
        lassign [track_grid $layer [expr {$side eq "south" ? "x" : "y"}]] origin step
        set wanted [scaled $scale($side) $along]
        set position [expr {$origin + round(($wanted - $origin) / double($step)) * $step}]
        if {$previous ne "" && $position < $previous + $least_gap} {
            set position [expr {$origin + int(ceil(($previous + $least_gap - $origin) / double($step))) * $step}]
        }
        set previous $position
        switch $side {
            west  {set location [list [expr {[$die xMin] + $across}] $position]}
            east  {set location [list [expr {[$die xMax] - $across}] $position]}
            south {set location [list $position [expr {[$die yMin] + $across}]]}
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
        incr count
    }
    puts [format "Pins: %d on the %s edge, in the base's order, %.3f to %.3f um" [llength $placed] $side \
        [expr {[scaled $scale($side) [lindex $placed 0 0]] / $dbu}] [expr {$previous / double($dbu)}]]
}
puts "Pins: $count signal pins placed in the order of $::env(PIN_ORDER_DEF)"
