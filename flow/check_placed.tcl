# Checks and figures of the placed design: constraints, macros, supply, timing
#
# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro, an unconnected supply or more than a quarter of SLVT cells.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

# Constraints
# Every query of the constraints must find something.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ""
    rename ::checked_$command $command
}
foreach query $empty_queries {
    fail "constraint query matches nothing: $query"
}

# An endpoint that only a set_max_delay times, such as the first flop of a
# reset synchronizer, counts as constrained.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set open_endpoints {}
foreach line [split $unconstrained "\n"] {
    set endpoint [string trim $line]
    if {$endpoint eq "" || [string first " " $endpoint] >= 0} continue
    set object [sta::find_pin $endpoint]
    if {$object eq "NULL" || $object eq ""} {
        set object [get_ports -quiet $endpoint]
    }
    if {![llength $object]} {
        lappend open_endpoints $endpoint
        continue
    }
    with_output_to_variable path {report_checks -to $object -path_delay max -format end}
    if {[regexp {\((MET|VIOLATED)\)} $path]} {
        puts "Endpoint $endpoint: timed by a path exception alone"
    } else {
        lappend open_endpoints $endpoint
    }
}
foreach endpoint $open_endpoints {
    fail "unconstrained endpoint $endpoint"
}

# Macros
# Each is placed and fixed, lies inside the core on the manufacturing grid,
# stands in R0 or MY, and overlaps no other macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name stands in [$inst getOrient]"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
puts "Macros: [llength $macros] checked"

with_output_to_variable placement {check_placement -verbose}
if {![regexp {^\s*$} $placement]} {
    puts $placement
}

# Supply
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply net $net is not connected: $message"
    }
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins of cells are unconnected"
}

# Figures
set cell_count 0
set cell_area 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "Cells: %d, area %.1f um2, SLVT %d (%.1f%%)" $cell_count \
    [expr {$cell_area / double($dbu) / $dbu}] $slvt [expr {100.0 * $slvt / $cell_count}]]
if {$slvt > 0.25 * $cell_count} {
    fail "SLVT cells exceed a quarter of all cells"
}

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format summary
report_checks -path_delay max -corner slow -sort_by_slack -format full_clock_expanded -fields {fanout capacitance}

if {[llength $failures]} {
    puts "Placed design: [llength $failures] checks failed"
    exit 1
}
puts "Placed design: all checks passed"
