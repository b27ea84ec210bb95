# Functional change on a routed revision
# Environment: ECO_START (routed database), ECO_NETLIST (the change's
# gate-level edit), ECO_SYNTH (the changed RTL's synthesized netlist, flat),
# ECO_REPORT (summary file), ECO_FILLER_PREFIX (names of new fillers)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Parasitics of each corner
# The platform has one set of extraction rules, so one extraction serves
# both corners. The start is extracted here too, so that the change needs
# no file of the earlier run beside its database.
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
    }
}

extract

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(ECO_REPORT) w]

proc report_slack {stage} {
    foreach corner $::env(CORNERS) {
        foreach {check side} {setup max hold min} {
            set line [format "ECO %-8s %s %-5s WNS %8.1f ps  TNS %10.1f ps" $stage $corner $check \
                [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
            puts $line
            puts $::summary $line
        }
    }
}

proc fail {message} {
    puts "ECO failed: $message"
    error $message
}

report_slack start

# Start state
# Every cell's master and place, and every signal net's pins, so that the
# nets to route again can be found after each edit.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

set start_cells [cell_state]

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}

# Clock tree
# The tree stays as it is: its nets and cells are kept from repair, and new
# registers join existing leaves.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Clock port at the root of a net, through buffers, inverters and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match {BUF*} $master] || [string match {INV*} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[$driver findITerm CLK] ne "NULL" && [$driver findITerm SI] eq "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    set driver [net_driver $net]
    if {$driver ne ""} {
        lappend clock_cells $driver
    }
}
set kept_before [lmap object [concat $clock_nets $clock_cells] {$object isDoNotTouch}]
foreach object [concat $clock_nets $clock_cells] {
    $object setDoNotTouch 1
}
puts "ECO: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells kept from repair"

# Fillers
# Every filler is removed so that new and resized cells find room, and put
# back where the change left its place free.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "ECO: [llength $fillers] fillers removed"

# Gate-level edit
# The change's script finds its registers and nets by query, adds and
# connects its cells with the procedures of eco_edit.tcl, and lists new
# registers for the clock and scan joins.
set start_nets [net_state]
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set eco_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        dict set eco_names [string map {\\ ""} [$inst getName]] $inst
    }
}

source [file join [file dirname [info script]] eco_edit.tcl]

# Logic cells that drive nothing
proc idle_cells {} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"} continue
        set read 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                set read 1
            }
        }
        if {!$read} {
            lappend idle $inst
        }
    }
    return $idle
}

set idle_before [idle_cells]

# The change's script runs in a scope of its own, so that its variables
# leave this script's alone.
proc apply_edit {script} {
    source $script
}
apply_edit $::env(ECO_NETLIST)

# Cells that the edit left without readers
while {1} {
    set idle [lmap inst [idle_cells] {expr {$inst in $idle_before ? [continue] : $inst}}]
    if {![llength $idle]} break
    foreach inst $idle {
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
        eco_remove_cell $inst
        foreach net $outputs {
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

puts "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed by the edit"
puts $summary "ECO edit: [llength $new_cells] cells added, [llength $removed_cells] removed"

# Places of the new cells
# Each new cell starts at the mean place of the other pins on its nets, in a
# few rounds so that new cells that only meet each other follow their
# neighbours. Clock and scan enable nets are left out, and so are nets of
# more than 24 pins, such as a synchronous reset, which span the die. Cells
# that the edit anchored start beside their anchor.
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
dict for {inst anchor} $anchored {
    if {$inst in $new_cells} {
        dict set placed $inst [pin_place [lindex [$anchor getITerms] 0]]
    }
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $anchored $inst]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
                || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {$neighbour in $new_cells && ![dict exists $placed $neighbour]} continue
                if {[dict exists $placed $neighbour]} {
                    lassign [dict get $placed $neighbour] x y
                } else {
                    lassign [pin_place $other] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set placed $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed $inst]} {
        fail "[$inst getName] has no placed neighbour"
    }
    lassign [dict get $placed $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Clock and scan joins of new registers
# A register takes the nearest leaf net whose clock source (port or clock
# gate) is that of its model register, and goes into the scan chain of the
# nearest register of that source, ahead of it.
proc connect_kept {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

# Scan chains as they stand: the chain of every scan flop and each chain's
# length, traced from the scan_in ports through buffers and inverters
proc scan_successor {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_repeater $cell] || [$cell findITerm Y] eq "NULL"} continue
        set found [scan_successor [[$cell findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    dict set chain_length $index 0
    for {set step 0} {$step < 100000} {incr step} {
        set scan_in [scan_successor $net 8]
        if {$scan_in eq ""} break
        set flop [$scan_in getInst]
        dict set chain_of $flop $index
        dict incr chain_length $index
        set net [[$flop findITerm QN] getNet]
    }
}
puts "ECO: scan chains of [join [lmap {index length} $chain_length {string cat $index : $length}] {, }] flops"

foreach entry $new_registers {
    lassign $entry inst like
    set source [clock_source [eco_pin_net $like CLK]]
    if {$source eq ""} {
        fail "no clock source of [$like getName]"
    }
    set best ""
    set best_sink ""
    foreach net $clock_nets {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
                lappend sinks [$iterm getInst]
            }
        }
        if {![llength $sinks] || [clock_source $net] ne $source} continue
        foreach sink $sinks {
            if {$best eq "" || [distance $inst $sink] < [distance $inst $best_sink]} {
                set best $net
                set best_sink $sink
            }
        }
    }
    if {$best eq ""} {
        fail "no clock leaf of $source"
    }
    connect_kept [$inst findITerm CLK] $best
    puts [format "ECO: %s clocked by %s (%s), %.1f um from %s" [$inst getName] [$best getName] $source \
        [expr {[distance $inst $best_sink] / double($dbu)}] [$best_sink getName]]

    # Scan chain
    # The register goes ahead of a register whose scan input comes straight
    # from another register of the same clock port, so that no hold buffer of
    # the chain is split and the chain stays in one domain. It joins the
    # shortest chain of its domain, at the nearest such register, so that the
    # domain's chains stay within one flop of each other.
    set port [clock_port [eco_pin_net $like CLK]]
    if {$port eq ""} {
        fail "no clock port above [$like getName]"
    }
    set candidates {}
    foreach net $clock_nets {
        if {[clock_port $net] ne $port} continue
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {[$iterm isOutputSignal] || [$sink findITerm SI] eq "NULL" || $sink eq $inst} continue
            if {![dict exists $chain_of $sink]} continue
            set scan_net [[$sink findITerm SI] getNet]
            set driver [net_driver $scan_net]
            if {$driver eq "" || [$driver findITerm SI] eq "NULL"} continue
            if {[clock_port [[$driver findITerm CLK] getNet]] ne $port} continue
            lappend candidates $sink
        }
    }
    if {![llength $candidates]} {
        fail "no scan chain of $port"
    }
    set shortest [tcl::mathfunc::min {*}[lmap sink $candidates {dict get $chain_length [dict get $chain_of $sink]}]]
    set next ""
    foreach sink $candidates {
        if {[dict get $chain_length [dict get $chain_of $sink]] != $shortest} continue
        if {$next eq "" || [distance $inst $sink] < [distance $inst $next]} {
            set next $sink
        }
    }
    set chain [dict get $chain_of $next]
    dict set chain_of $inst $chain
    dict incr chain_length $chain
    set scan_in [$next findITerm SI]
    set scan_net [$scan_in getNet]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [eco_new_net "[string map {\\ "" [ _ ] "" $ _ / _} [$inst getName]]_scan"]
    }
    $scan_in disconnect
    $scan_in connect [$output getNet]
    [$inst findITerm SI] connect $scan_net
    connect_kept [$inst findITerm SE] [eco_pin_net $next SE]
    puts [format "ECO: %s in scan chain %d (now %d flops) ahead of %s, %.1f um away" [$inst getName] $chain \
        [dict get $chain_length $chain] [$next getName] [expr {[distance $inst $next] / double($dbu)}]]
}
global_connect

# Legal places
# Every cell of the start stays locked while the new ones are legalized.
proc legalize {movable} {
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst in $movable || [$inst getPlacementStatus] ne "PLACED"} continue
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    set targets [lmap inst $movable {$inst getLocation}]
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    set worst 0
    foreach inst $movable target $targets {
        lassign $target x y
        lassign [$inst getLocation] legal_x legal_y
        set worst [expr {max($worst, abs($legal_x - $x) + abs($legal_y - $y))}]
    }
    puts [format "ECO: %d cells legalized, at most %.1f um from their start" [llength $movable] [expr {$worst / double($::dbu)}]]
}

legalize $new_cells
check_placement

# Incremental route
# Nets whose pins changed, or whose cells were added or moved, lose their
# wires and are routed again; all other wires stay. A clock leaf or scan
# enable net that gains a register is routed again whole, like the others.
proc touched_nets {cells_before nets_before} {
    set changed_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            dict set changed_cells $name 1
        }
    }
    set touched {}
    dict for {name pins} [net_state] {
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            if {$changed} break
            set changed [dict exists $changed_cells [lindex $pin 0]]
        }
        if {$changed} {
            lappend touched [[ord::get_db_block] findNet $name]
        }
    }
    return $touched
}

proc route_touched {cells_before nets_before stage} {
    set touched [touched_nets $cells_before $nets_before]
    set clock 0
    foreach net $touched {
        if {[$net getSigType] eq "CLOCK"} {
            incr clock
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO $stage: [llength $touched] nets routed again, $clock of them clock leaves"
    puts $::summary "ECO $stage: [llength $touched] nets routed again: [lsort [lmap net $touched {$net getName}]]"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    extract
    report_slack $stage
    if {[worst_slack -corner slow -max] < $::env(ROUTED_SETUP_MARGIN)} {
        report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
    }
    return $touched
}

set edit_nets [route_touched $start_cells $start_nets edit]

# Repair
# Repair acts only on the cells of the paths that miss a margin, since the
# start met them all, and in the first round also on the cells of the nets
# that the edit routed, for their slew and load. Every other cell and net is
# kept for the round, and no cell moves but those it adds or sizes.
proc repair_scope {} {
    set scope {}
    foreach corner $::env(CORNERS) {
        foreach {side margin} [list max $::env(ROUTED_SETUP_MARGIN) min $::env(ROUTED_HOLD_MARGIN)] {
            set ends [find_timing_paths -path_delay $side -corner $corner -slack_max $margin \
                -group_path_count 10000 -endpoint_path_count 1]
            foreach end $ends {
                foreach pin [[$end path] pins] {
                    set cell [get_cells -quiet -of_objects $pin]
                    if {$cell eq ""} continue
                    set inst [sta::sta_to_db_inst $cell]
                    if {$inst ne "NULL"} {
                        dict set scope $inst 1
                    }
                }
            }
        }
    }
    return [dict keys $scope]
}

for {set round 1} {$round <= 4} {incr round} {
    set missed 0
    foreach corner $::env(CORNERS) {
        if {[worst_slack -corner $corner -max] < $::env(ROUTED_SETUP_MARGIN)
            || [worst_slack -corner $corner -min] < $::env(ROUTED_HOLD_MARGIN)} {
            set missed 1
        }
    }
    if {!$missed && $round > 1} break
    set cells_before [cell_state]
    set nets_before [net_state]
    set scope [repair_scope]
    if {$round == 1} {
        foreach net $edit_nets {
            foreach iterm [$net getITerms] {
                lappend scope [$iterm getInst]
            }
        }
        set scope [lsort -unique $scope]
    }
    set scope_nets {}
    foreach inst $scope {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set scope_nets [$iterm getNet] 1
            }
        }
    }
    set kept {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || $inst in $scope} continue
        lappend kept $inst
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $scope_nets $net]} continue
        lappend kept $net
    }
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts "ECO repair $round: [llength $scope] cells in reach"

    # The first round only sizes cells for timing, which adds none; later
    # rounds may buffer.
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    if {$round == 1} {
        repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_last_gasp -skip_buffering -skip_gate_cloning
    } else {
        repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_last_gasp
    }
    # Hold repair also pads ends that meet the margin narrowly, so it runs
    # only where the margin is missed.
    set hold_missed 0
    foreach corner $::env(CORNERS) {
        if {[worst_slack -corner $corner -min] < $::env(ROUTED_HOLD_MARGIN)} {
            set hold_missed 1
        }
    }
    if {$hold_missed} {
        repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_last_gasp
    }
    foreach object $kept {
        $object setDoNotTouch 0
    }

    # Cells of the start go back to their places; only new and resized
    # cells are then legalized.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [dict get $cells_before $name] master x y orient
        if {[lrange [list {*}[$inst getLocation] [$inst getOrient]] 0 2] ne [list $x $y $orient]} {
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    }
    set repaired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend repaired $inst
        }
    }
    puts "ECO repair $round: [llength $repaired] cells added or sized"
    if {![llength $repaired]} {
        global_route -end_incremental
        break
    }
    legalize $repaired
    check_placement
    route_touched $cells_before $nets_before repair$round
}

# Fill
# Fillers go back where no cell of the change lies, and new ones fill only
# the gaps that are left.
set changed_boxes {}
dict for {name state} [cell_state] {
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $state} continue
    set box [[$block findInst $name] getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set lib_master [[ord::get_db] findMaster $master]
    set x_max [expr {$x + [$lib_master getWidth]}]
    set y_max [expr {$y + [$lib_master getHeight]}]
    set free 1
    foreach box $changed_boxes {
        lassign $box box_x box_y box_x_max box_y_max
        if {$x < $box_x_max && $x_max > $box_x && $y < $box_y_max && $y_max > $box_y} {
            set free 0
            break
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix $::env(ECO_FILLER_PREFIX) $::env(FILL_CELLS)
global_connect
check_placement
puts "ECO: [llength $fillers] fillers, $restored put back"

# Kept flags of the tree as they were
foreach object [concat $clock_nets $clock_cells] kept $kept_before {
    $object setDoNotTouch $kept
}

# Cells against the start
set added 0
set resized 0
set moved 0
set end_cells [cell_state]
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[lindex $state 0] ne $master} {
        incr resized
    }
    if {[lrange $state 1 3] ne [list $x $y $orient]} {
        incr moved
    }
}
set removed [llength [lmap name [dict keys $start_cells] {if {[dict exists $end_cells $name]} continue; set name}]]
set line "ECO cells: $added added, $removed removed, $resized resized, $moved moved"
puts $line
puts $summary $line

# Results
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
extract
file rename -force $::env(RESULTS_DIR)/eco.spef $::env(RESULTS_DIR)/6_final.spef
report_slack final
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def

# Netlist for the equivalence check, without scan outputs and cells that
# have no function
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final_equiv.v
close $summary
