# ECO readiness: slow-corner setup slack left for the depth cull (depth field output to the splat valid flop's required time) and on decide-and-push, and local density, cell area over row area in the worst 10 x 10 um bin (half or more in rows) holding a cell of u_trav or u_out

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(READINESS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(READINESS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc limit {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The database keeps the netlist's escapes in bus names (splat\[96\]), the
# timing graph does not.
proc plain {name} {
    string map {\\ {}} $name
}

# Instances whose names match a pattern, registers only when asked. A query
# that finds nothing ends the run, because every measure below would then
# pass on an empty set.
proc instances {pattern what {registers 0}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain [$inst getName]]
        if {![regexp $pattern $name]} continue
        if {$registers && ![[$inst getMaster] isSequential]} continue
        lappend found [sta::find_instance $name]
    }
    if {[llength $found] == 0} {
        puts "FAIL  query for $what ($pattern) found nothing"
        exit 1
    }
    puts [format "Readiness: %d instances of %s" [llength $found] $what]
    return $found
}

proc outputs {instances} {
    get_pins -of_objects $instances -filter "direction==output"
}

proc data_pins {instances} {
    set found {}
    foreach pin [get_pins -of_objects $instances -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend found $pin
        }
    }
    return $found
}

proc describe {path_end} {
    format "%s to %s" [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]
}

# Depth cull
# The cull compares splat bits 127:96 (w) and gates the valid flop of the
# head entry, a path that the base does not have yet. The time left for it is
# the valid flop's required time at its data pin less the latest arrival at
# the depth field's outputs, both on the slow corner's worst paths, with
# uncertainty and derates and without reconvergence credit.
set depth_flops [instances {^u_proj/u_splat/splat\[(9[6-9]|1[01][0-9]|12[0-7])\]} "the depth field register" 1]
result [expr {[llength $depth_flops] == 32}] "depth field register has 32 flops ([llength $depth_flops] found)"
set valid_flops [instances {^u_out/head_valid\y} "the splat valid flop" 1]
result [expr {[llength $valid_flops] == 1}] "one splat valid flop ([llength $valid_flops] found)"

set latest ""
foreach pin [outputs $depth_flops] {
    foreach edge {rise fall} {
        set path_end [find_timing_paths -${edge}_through $pin -corner slow -path_delay max]
        set start [lindex [get_property $path_end points] 0]
        set arrival [get_property $start arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
}

set data_pin [data_pins $valid_flops]
set required ""
foreach edge {rise fall} {
    set path_end [find_timing_paths -${edge}_to $data_pin -corner slow -path_delay max]
    set end_point [lindex [get_property $path_end points] end]
    set time [expr {[get_property $end_point arrival] + [get_property $path_end slack]}]
    if {$required eq "" || $time < $required} {
        set required $time
    }
}
set depth_slack [expr {$required - $latest}]
puts [format "Readiness: worst present path to the splat valid flop %.1f ps" \
    [get_property [find_timing_paths -to $data_pin -corner slow -path_delay max] slack]]
puts [format "Readiness: depth field latest output %.1f ps (%s), valid flop required %.1f ps (%s)" \
    $latest $latest_pin $required [get_full_name $data_pin]]
set depth_limit [limit READINESS_DEPTH_SLACK 250]
result [expr {$depth_slack >= $depth_limit}] \
    [format "depth field to splat valid flop: %.1f ps left for the cull (at least %s ps)" $depth_slack $depth_limit]

# Decide and push
# Every path into a traversal register that passes an output of the node
# test, which takes the outcome registers and the decision logic that
# combines them with the abort state kept in the traversal engine.
set trav_registers [instances {^u_trav/} "traversal registers" 1]
set ntest_cells [instances {^u_ntest/} "node test cells"]
set boundary {}
foreach pin [outputs $ntest_cells] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {![string match u_ntest/* [get_full_name $load]]} {
            lappend boundary $pin
            break
        }
    }
}
result [expr {[llength $boundary] > 0}] "node test outputs that leave the unit ([llength $boundary] found)"
set path_end [find_timing_paths -through $boundary -to [data_pins $trav_registers] -corner slow -path_delay max]
result [expr {[llength $path_end] == 1}] "a decide-and-push path found"
set push_slack [get_property $path_end slack]
set push_limit [limit READINESS_PUSH_SLACK 125]
result [expr {$push_slack >= $push_limit}] \
    [format "decide and push: %.1f ps, %s (at least %s ps)" $push_slack [describe $path_end] $push_limit]

# Local density
# Bins of 10 x 10 um from the core's lower left corner. A bin's cell area
# counts every placed cell but fillers and decaps, which an ECO may remove,
# split by overlap; its free area is the area of its rows, so macros, their
# halos and the keep-out are left out. The worst bin holding the centre of
# a cell of the unit is taken.
set bin [expr {10 * $dbu}]
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]

proc spread {name box_x0 box_y0 box_x1 box_y1} {
    upvar $name bins
    global bin origin_x origin_y
    for {set column [expr {($box_x0 - $origin_x) / $bin}]} {$origin_x + $column * $bin < $box_x1} {incr column} {
        set x0 [expr {max($box_x0, $origin_x + $column * $bin)}]
        set x1 [expr {min($box_x1, $origin_x + ($column + 1) * $bin)}]
        for {set row [expr {($box_y0 - $origin_y) / $bin}]} {$origin_y + $row * $bin < $box_y1} {incr row} {
            set y0 [expr {max($box_y0, $origin_y + $row * $bin)}]
            set y1 [expr {min($box_y1, $origin_y + ($row + 1) * $bin)}]
            if {$x1 > $x0 && $y1 > $y0} {
                set key $column,$row
                if {![info exists bins($key)]} {
                    set bins($key) 0.0
                }
                set bins($key) [expr {$bins($key) + double($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
}

foreach row [$block getRows] {
    set box [$row getBBox]
    spread free [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set units {u_trav u_out}
foreach unit $units {
    set members($unit) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    spread used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit in $units} {
        set column [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $bin}]
        set row [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $bin}]
        dict set members($unit) $column,$row 1
    }
}

# A bin with less than half its area in rows, a strip beside a macro or the
# keep-out, cannot take a patch whatever its fill, so it is listed and not
# held to the limit.
set density_limit [limit READINESS_DENSITY 65]
set least_rows [expr {0.5 * $bin * $bin}]

proc microns2 {area} {
    expr {$area / double($::dbu) / $::dbu}
}

proc place_of {key} {
    lassign [split $key ,] column row
    format "(%.1f, %.1f) um" [expr {($::origin_x + $column * $::bin) / double($::dbu)}] \
        [expr {($::origin_y + $row * $::bin) / double($::dbu)}]
}

foreach unit $units {
    if {[dict size $members($unit)] == 0} {
        result 0 "local density around $unit: no placed cell of the unit"
        continue
    }
    set measured {}
    set strips {}
    foreach key [dict keys $members($unit)] {
        if {![info exists free($key)]} continue
        set used_area [expr {[info exists used($key)] ? $used($key) : 0.0}]
        set entry [list [expr {100.0 * $used_area / $free($key)}] $key]
        if {$free($key) >= $least_rows} {
            lappend measured $entry
        } else {
            lappend strips $entry
        }
    }
    set measured [lsort -real -decreasing -index 0 $measured]
    set strips [lsort -real -decreasing -index 0 $strips]
    set densest {}
    foreach entry [lrange $measured 0 2] {
        lassign $entry density key
        lappend densest [format "%.1f%% at %s" $density [place_of $key]]
    }
    puts "Readiness: $unit in [llength $measured] bins and [llength $strips] strips, densest [join $densest {, }]"
    if {[llength $strips]} {
        lassign [lindex $strips 0] density key
        puts [format "Readiness: %s densest strip %.1f%% at %s, %.1f um2 of rows" $unit $density [place_of $key] \
            [microns2 $free($key)]]
    }
    if {[llength $measured] == 0} {
        result 0 "local density around $unit: no bin with half its area in rows"
        continue
    }
    lassign [lindex $measured 0] worst key
    result [expr {$worst < $density_limit}] \
        [format "local density around %s: %.1f%% in the bin at %s (under %s%%)" $unit $worst [place_of $key] $density_limit]
}

if {$failures} {
    puts "Readiness: $failures failed"
    exit 1
}
puts "Readiness: all measures met"
