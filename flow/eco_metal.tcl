# Metal-only change on a routed layout, built from its spare cells
# Environment: ECO_START (routed database), ECO_NETLIST (the change's hand
# patch), ECO_REPORT (summary file), ECO_HELD_LAYERS (routing layers whose
# wires and vias must stay, such as "M6 M7 M8 M9"), ECO_HOLD_MARGIN (ps),
# ECO_LAYERS_TCL (keep_net_layers LAYERS NETS), ECO_REGISTERS (list of the
# spare flops taken and the RTL register that each became, written at the end)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(ECO_REPORT) w]
set held_layers $::env(ECO_HELD_LAYERS)

proc fail {message} {
    puts "ECO failed: $message"
    error $message
}

proc say {line} {
    puts "ECO: $line"
    puts $::summary $line
    flush $::summary
}

# Parasitics and slack
# One extraction serves both corners, since the platform has one set of
# extraction rules.
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
    }
}

proc report_slack {stage} {
    foreach corner $::env(CORNERS) {
        foreach {check side} {setup max hold min} {
            say [format "%-8s %s %-5s WNS %8.1f ps  TNS %10.1f ps" $stage $corner $check \
                [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
        }
    }
}

extract
report_slack start

# Queries of the hand patch (eco_register, eco_pin_net and the names table)
set eco_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        dict set eco_names [string map {\\ ""} [$inst getName]] $inst
    }
}
source [file join [file dirname [info script]] eco_edit.tcl]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc distance {inst point} {
    if {[llength $point] == 1} {
        set point [list [[$point getBBox] xMin] [[$point getBBox] yMin]]
    }
    lassign $point x y
    set box [$inst getBBox]
    expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}
}

# Clock port of a clock net, through the tree's buffers and inverters
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Gate that drives a register's data input, ahead of hold buffers
proc data_gate {inst {pin D}} {
    set net [eco_pin_net $inst $pin]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            fail "[$inst getName]/$pin has no driver"
        }
        if {![is_repeater $driver] || [string match INV* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [eco_pin_net $driver A]
    }
}

proc master_function {inst} {
    regsub {x[0-9]+[a-z]*_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" function
    return $function
}

proc expect_function {inst function} {
    if {[master_function $inst] ne $function} {
        fail "[$inst getName] is a [[$inst getMaster] getName], expected $function"
    }
}

# Nets of the buffer and inverter tree below ROOT that carry its value
# (POLARITY 0) or its complement (1), nearest to cell NEAR first
proc tree_nets {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity
        lappend found $net $polarity
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_repeater $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue [list $output [expr {$polarity ^ [string match INV* [[$inst getMaster] getName]]}]]
            }
        }
    }
    return $found
}

# A net with wire on a held layer is left out, since its new branch could
# join it there.
proc tree_net {root polarity near} {
    set best ""
    foreach {net value} [tree_nets $root] {
        set driver [net_driver $net]
        if {$value != $polarity || $driver eq ""} continue
        if {[llength [lmap layer [wire_layers $net] {expr {[held $layer] ? $layer : [continue]}}]]} continue
        if {$best eq "" || [distance $driver $near] < [distance [net_driver $best] $near]} {
            set best $net
        }
    }
    if {$best eq ""} {
        fail "the tree of [$root getName] has no net of polarity $polarity"
    }
    return $best
}

# Spare cells
# Spares are the cells named spare_*. A gate is free while each of its
# inputs is on a tie cell's net, and a flop while its data input is.
proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    expr {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]}
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
        lappend spares $inst
    }
}
say "[llength $spares] spare cells besides tie cells"

proc spare_free {inst} {
    if {[dict exists $::taken $inst]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[$inst findITerm CLK] ne "NULL" && $pin ne "D"} continue
        if {![is_tie_net [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

# Nearest free spare of FUNCTION (such as NOR2, or SDFH for a flop) to
# NEAR, a cell or a point; a flop must be on CLOCK's tree and name the RTL
# REGISTER that it becomes
set taken {}
set new_registers {}
set register_names {}

proc spare_take {function near {clock ""} {register ""}} {
    set best ""
    foreach inst $::spares {
        if {[master_function $inst] ne $function || ![spare_free $inst]} continue
        if {$clock ne "" && [clock_port [eco_pin_net $inst CLK]] ne $clock} continue
        if {$best eq "" || [distance $inst $near] < [distance $best $near]} {
            set best $inst
        }
    }
    if {$best eq ""} {
        fail "no free spare $function [expr {$clock ne "" ? "on $clock" : ""}]"
    }
    set um [expr {[distance $best $near] / double($::dbu)}]
    dict set ::taken $best [list $function $um]
    if {[$best findITerm CLK] ne "NULL"} {
        if {$register eq ""} {
            fail "spare flop [$best getName] taken without the RTL register that it becomes"
        }
        if {$register in [dict values $::register_names]} {
            fail "two spare flops become $register"
        }
        lappend ::new_registers $best
        dict set ::register_names $best $register
    } elseif {$register ne ""} {
        fail "[$best getName] is no flop and cannot become register $register"
    }
    return $best
}

# Hand patch
# The change's script takes spares and lists pin moves on PLAN. Nothing in
# the database changes until every touched net has been checked.
set plan {}
set new_nets {}
set made_nets {}

proc plan_net {name} {
    set name [database_name $name]
    if {[[ord::get_db_block] findNet $name] ne "NULL" || $name in $::new_nets} {
        fail "a net $name exists already"
    }
    lappend ::new_nets $name
    lappend ::made_nets $name
    return new:$name
}

proc plan_connect {inst pin target} {
    if {[$inst findITerm $pin] eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    lappend ::plan [list $inst $pin $target]
}

# Gate of FUNCTION from the spares nearest to NEAR, with its inputs on the
# nets of INPUTS (pin net ...), and its output on a new net NAME
proc spare_gate {function near name inputs} {
    set inst [spare_take $function $near]
    foreach {pin net} $inputs {
        plan_connect $inst $pin $net
    }
    set output [plan_net $name]
    plan_connect $inst Y $output
    return $output
}

# Layers of a net's wire: a via counts as the cut layer above its lower metal
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            regexp {([0-9]+)$} [[$via getBottomLayer] getName] -> level
            set layer V$level
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $shapes]
}

proc wire_layers {net} {
    lsort -unique [lmap shape [wire_shapes $net] {lindex $shape 0}]
}

proc held {layer} {
    if {[regexp {^V([0-9]+)$} $layer -> level]} {
        set layer M[expr {$level + 1}]
    }
    expr {$layer in $::held_layers}
}

proc net_name {target} {
    if {[string match new:* $target]} {
        return [string range $target 4 end]
    }
    $target getName
}

# Touched nets
# A net that only gains pins keeps its wire, and the router adds the new
# branch from a point of it. A net that loses a pin is routed again whole,
# so none of its wire may lie on a held layer.
proc touched_nets {plan} {
    set gains {}
    set loses {}
    foreach entry $plan {
        lassign $entry inst pin target
        set old [[$inst findITerm $pin] getNet]
        if {$old ne "NULL"} {
            dict set loses [$old getName] $old
        }
        if {![string match new:* $target]} {
            dict set gains [$target getName] $target
        }
    }
    list $gains $loses
}

proc check_plan {plan stage} {
    lassign [touched_nets $plan] gains loses
    set stop 0
    foreach {kind nets} [list routed $loses branch $gains] {
        dict for {name net} $nets {
            if {$kind eq "branch" && [dict exists $loses $name]} continue
            set layers [wire_layers $net]
            set over [lmap layer $layers {expr {[held $layer] ? $layer : [continue]}}]
            say [format "%-6s net %-40s %-6s layers %s" $stage $name $kind [join $layers " "]]
            if {$kind eq "routed" && [llength $over]} {
                puts "ECO: $name would be routed again, and it has wire on the held layers [join $over { }]"
                set stop 1
            }
        }
    }
    foreach name $::new_nets {
        say [format "%-6s net %-40s new" $stage $name]
    }
    if {$stop} {
        fail "a held layer would change"
    }
    return [dict keys $loses]
}

# Spare gates and tie nets are kept from repair (dont_touch), which also bars
# a pin move. The flags are lifted for the move alone.
proc move_pin {iterm net} {
    set objects [list [$iterm getInst] $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    set kept [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $objects flag $kept {
        $object setDoNotTouch $flag
    }
}

# Routing layers of the new wires: the flow's lowest up to the one below the
# first held layer, kept per net by ECO_LAYERS_TCL
source $::env(ECO_LAYERS_TCL)
regexp {([0-9]+)$} [lindex [lsort -dictionary $held_layers] 0] -> first_held
set free_layers $::env(MIN_ROUTING_LAYER)-M[expr {$first_held - 1}]

proc apply_plan {plan stage} {
    set rerouted [check_plan $plan $stage]
    lassign [touched_nets $plan] gains loses
    global_route -start_incremental
    foreach name $::new_nets {
        if {[[ord::get_db_block] findNet $name] eq "NULL"} {
            odb::dbNet_create [ord::get_db_block] $name
        }
    }
    foreach entry $plan {
        lassign $entry inst pin target
        set net [expr {[string match new:* $target] ? [[ord::get_db_block] findNet [net_name $target]] : $target}]
        move_pin [$inst findITerm $pin] $net
    }
    foreach name $rerouted {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # A net with no wire on a held layer keeps off them; one that has such
    # wire keeps it, and only the check after routing guards its branch.
    set kept_low [concat $::new_nets $rerouted]
    dict for {name net} $gains {
        if {![llength [lmap layer [wire_layers $net] {expr {[held $layer] ? $layer : [continue]}}]]} {
            lappend kept_low $name
        }
    }
    keep_net_layers $::free_layers [get_nets [lsort -unique $kept_low]]
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$stage.rpt -verbose 1
    set ::plan {}
    set ::new_nets {}
}

# Start state of cells and wires, to compare the end with
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

set start_cells [cell_state]
set start_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_wires [$net getName] [wire_shapes $net]
}

# The change's own script runs in a scope of its own
proc apply_edit {script} {
    source $script
}
apply_edit $::env(ECO_NETLIST)
apply_plan $plan edit
extract
report_slack edit

# Hold on the new paths
# A new register whose data input misses the fast corner's hold margin gets
# a spare buffer ahead of it, from the free buffers nearest to it, in up to
# four rounds.
for {set round 1} {$round <= 4} {incr round} {
    set short {}
    foreach register $new_registers {
        set pin [get_pins -of_objects [get_cells [$register getName]] -filter "name == D"]
        set path [lindex [find_timing_paths -path_delay min -to $pin -corner fast] 0]
        if {$path eq ""} {
            fail "no hold path to [$register getName]/D"
        }
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < $::env(ECO_HOLD_MARGIN)} {
            lappend short $register $slack
        }
    }
    if {![llength $short]} break
    foreach {register slack} $short {
        set data [eco_pin_net $register D]
        if {[$data getName] ni $made_nets} {
            fail "[$register getName]/D is on [$data getName], which the change did not make"
        }
        set buffer [spare_take BUF $register]
        regsub {_hold[0-9]+$} [$data getName] "" stem
        set delayed [plan_net ${stem}_hold$round]
        plan_connect $buffer A $data
        plan_connect $buffer Y $delayed
        plan_connect $register D $delayed
        say [format "hold round %d: %s misses by %.1f ps, %s ahead of it" $round [$register getName] \
            [expr {$::env(ECO_HOLD_MARGIN) - $slack}] [$buffer getName]]
    }
    apply_plan $plan hold$round
    extract
    report_slack hold$round
}

# Spares used, each with the wire of the net that it drives
proc wire_length {net} {
    set length 0
    foreach shape [wire_shapes $net] {
        lassign $shape layer x1 y1 x2 y2
        if {![string match V* $layer]} {
            incr length [expr {max($x2 - $x1, $y2 - $y1)}]
        }
    }
    expr {$length / double($::dbu)}
}

say "spares used: [dict size $taken]"
dict for {inst entry} $taken {
    lassign $entry function um
    set output [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Y"}]]
    say [format "  %-30s %-6s %-20s %5.1f um from its anchor, %6.1f um of output wire" [$inst getName] \
        $function [[$inst getMaster] getName] $um [wire_length [$output getNet]]]
}

# Spare flops and the RTL registers that they became, one line each, for the
# equivalence proof, which pairs registers by name
say "registers made: [dict size $register_names]"
set registers_file [open $::env(ECO_REGISTERS) w]
puts $registers_file "# spare_flop\trtl_register (written by the metal-only change's layout edit)"
dict for {inst register} $register_names {
    say [format "  %-30s becomes %s" [$inst getName] $register]
    puts $registers_file "[$inst getName]\t$register"
}
close $registers_file

# Cells and wires against the start
set end_cells [cell_state]
if {$end_cells ne $start_cells} {
    fail "cells differ from the start"
}
say "cells: none added, removed, moved or resized"
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set shapes [wire_shapes $net]
    if {![dict exists $start_wires $name]} {
        lappend rerouted $name
        continue
    }
    set before [dict get $start_wires $name]
    if {$shapes eq $before} continue
    lappend rerouted $name
    set held_before [lmap shape $before {expr {[held [lindex $shape 0]] ? $shape : [continue]}}]
    set held_after [lmap shape $shapes {expr {[held [lindex $shape 0]] ? $shape : [continue]}}]
    if {$held_before ne $held_after} {
        fail "$name changed on a held layer"
    }
}
say "nets with new wiring: [llength $rerouted]"
foreach name [lsort $rerouted] {
    say "  $name"
}

# Results
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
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
