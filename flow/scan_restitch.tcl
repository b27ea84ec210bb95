# Scan chains in clock tree order, once the tree is built
#
# Stitching at placement goes by location alone, so neighbours on a chain
# often sit under different clock gates or leaves, and the skew between them
# costs hold buffers at the SI pins. Here every chain is taken up again and
# its domain's flops are laid out depth first along the clock tree, leaf by
# leaf, nearest first. The chains keep their ports, their clock domain and
# their lengths, and the reset synchronizer first stages stay at a chain head.

set block [ord::get_db_block]

# Buffer levels searched between a flop and the next SI pin or the port
# Timing repair can hang a scan connection deep in the buffer tree of a
# flop's functional fan-out (ten levels behind a slot select at 1.111 ns).
set ::scan_search_depth 16

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Repair can also put a clock inverter (CKINVDC) on a flop's output
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match {[BI][UN][FV]*} $name] || [string match CKINV* $name]}
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Whether a net reaches the chain's scan_out port through buffers
proc leads_to_port {net index depth} {
    if {$net eq "NULL" || $depth == 0} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [leads_to_port [[$inst findITerm Y] getNet] $index [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Whether a net reaches an SI pin through buffers
proc leads_to_scan {net index depth} {
    if {$net eq "NULL" || $depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        if {[is_buffer $inst] && [leads_to_scan [[$inst findITerm Y] getNet] $index [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Scan flops of a chain from scan_in[k], and the cells passed on the way
proc trace_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set passed {}
    set head ""
    while {1} {
        set next ""
        set end ""
        set passing ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                set next $inst
            } elseif {[llength $flops] && [is_buffer $inst] && [leads_to_port [[$inst findITerm Y] getNet] $index $::scan_search_depth]} {
                set end $iterm
            } elseif {[is_buffer $inst] && [leads_to_scan [[$inst findITerm Y] getNet] $index $::scan_search_depth]} {
                set passing $inst
            }
        }
        if {$next eq ""} {
            if {$end ne "" || $passing eq ""} break
            if {[llength $flops]} {
                lappend passed $passing
            }
            set net [[$passing findITerm Y] getNet]
            continue
        }
        set inst $next
        if {$head eq ""} {
            set head $net
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $flops] > 20000} {
            error "Scan restitch: chain $index does not end"
        }
    }
    if {$end eq ""} {
        error "Scan restitch: chain $index does not reach scan_out\[$index\]"
    }
    return [list $head $flops $passed [scan_only_input $end $index]]
}

# Input of the first cell on the way from the last flop to scan_out[k] from
# which the way carries nothing else
# Timing repair can hang the scan output on an inverter that also drives
# functional loads. Rewiring that inverter's input would change those loads,
# so the chain is cut further on, where only scan_out[k] is left.
proc scan_only_input {iterm index} {
    set path {}
    set inst [$iterm getInst]
    while {1} {
        lappend path $inst
        set output [[$inst findITerm Y] getNet]
        if {[lsearch -exact [lmap bterm [$output getBTerms] {$bterm getName}] "scan_out\[$index\]"] >= 0} {
            break
        }
        set next ""
        foreach load [$output getITerms] {
            if {[$load isOutputSignal]} continue
            set cell [$load getInst]
            if {[is_buffer $cell] && [leads_to_port [[$cell findITerm Y] getNet] $index $::scan_search_depth]} {
                set next $cell
                break
            }
        }
        if {$next eq ""} {
            error "Scan restitch: lost the way from chain $index to its port"
        }
        set inst $next
    }
    set input ""
    foreach inst [lreverse $path] {
        set output [[$inst findITerm Y] getNet]
        set loads [llength [$output getBTerms]]
        foreach load [$output getITerms] {
            if {![$load isOutputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} break
        set input [$inst findITerm A]
    }
    if {$input eq ""} {
        error "Scan restitch: scan_out\[$index\] shares its net with functional loads"
    }
    return $input
}

# Inverters on chain k, from scan_in[k] to scan_out[k]
# Each flop inverts, and the specification has scan_out inverted exactly when
# the chain is odd in length, so a chain must hold an even number of
# inverters besides its flops.
proc chain_inverters {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set inverters 0
    set steps 0
    while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$index\]"] < 0} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
                set next [[[$iterm getInst] findITerm QN] getNet]
                break
            }
        }
        if {$next eq ""} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![is_buffer $inst]} continue
                set output [[$inst findITerm Y] getNet]
                if {[leads_to_scan $output $index $::scan_search_depth] || [leads_to_port $output $index $::scan_search_depth]} {
                    if {[string match *INV* [[$inst getMaster] getName]]} {
                        incr inverters
                    }
                    set next $output
                    break
                }
            }
        }
        if {$next eq "" || [incr steps] > 100000} {
            error "Scan restitch: chain $index does not reach scan_out\[$index\] after rewiring"
        }
        set net $next
    }
    return $inverters
}

# First stages of the reset synchronizers, as at stitching
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set driver [$driver getInst]
        if {[$driver findITerm A] eq "NULL" || [$driver findITerm Y] eq "NULL"} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc is_first_stage {inst} {
    set name [$inst getName]
    if {![string match *rst_sync* $name]} {
        return 0
    }
    set source [data_source $inst]
    set group [string range $name 0 [string last / $name]]
    expr {$source eq "" || ![is_scan_flop $source]
        || ![string equal -length [string length $group] $group [$source getName]]}
}

# Flops of a clock net and its subtree, depth first, nearest first from the
# place where the order stands
proc tree_order {net} {
    global order_x order_y tree_flops
    set flops {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists tree_flops($inst)]} {
            lappend flops $inst
        } elseif {[string match {BUF*} [[$inst getMaster] getName]] || [string match {ICG*} [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    set ordered {}
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set k 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $order_x) + abs($y - $order_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
            incr k
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend ordered $inst
        lassign [$inst getLocation] order_x order_y
    }
    while {[llength $cells]} {
        set best 0
        set best_distance -1
        set k 0
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $order_x) + abs($y - $order_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
            incr k
        }
        set inst [lindex $cells $best]
        set cells [lreplace $cells $best $best]
        lappend ordered {*}[tree_order [[driver_iterm_of_inst $inst] getNet]]
    }
    return $ordered
}

proc driver_iterm_of_inst {inst} {
    foreach name {Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "Scan restitch: clock cell [$inst getName] drives nothing"
}

# Chains as stitched, by clock domain
set chain_count 8
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $index] head flops passed tail
    set chain_tail($index) $tail
    if {![llength $flops]} {
        error "Scan restitch: chain $index holds no flop"
    }
    set chain_head($index) $head
    set chain_length($index) [llength $flops]
    set chain_passed($index) $passed
    set chain_flops($index) $flops
}

# Clock port of each chain: the tree root reached from its first flop
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return $net
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach name {A CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

set roots {}
for {set index 0} {$index < $chain_count} {incr index} {
    set root [clock_root [[[lindex $chain_flops($index) 0] findITerm CLK] getNet]]
    if {$root eq ""} {
        error "Scan restitch: no clock port above chain $index"
    }
    dict lappend roots $root $index
}

dict for {root indices} $roots {
    array unset ::tree_flops
    set first_stages {}
    foreach index $indices {
        foreach inst $chain_flops($index) {
            set ::tree_flops($inst) 1
            if {[is_first_stage $inst]} {
                lappend first_stages $inst
            }
        }
    }
    set total [array size ::tree_flops]
    set port_box [[lindex [$root getBTerms] 0] getBBox]
    set ::order_x [$port_box xCenter]
    set ::order_y [$port_box yCenter]
    set order [tree_order $root]
    if {[llength $order] != $total} {
        error "Scan restitch: the tree of [$root getName] reaches [llength $order] of its $total scan flops"
    }
    set rest {}
    foreach inst $order {
        if {$inst ni $first_stages} {
            lappend rest $inst
        }
    }
    set order [concat $first_stages $rest]

    # Cut into the domain's chains, in the order of their ports
    set count [llength $indices]
    set k 0
    foreach index [lsort -integer $indices] {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set new_chain($index) [lrange $order $first $last]
        incr k
    }
}

# Rewire
# Every SI pin is taken off its net first. Cells that buffered the old scan
# connections are removed once they drive nothing.
for {set index 0} {$index < $chain_count} {incr index} {
    foreach inst $chain_flops($index) {
        [$inst findITerm SI] disconnect
    }
}
for {set index 0} {$index < $chain_count} {incr index} {
    set net $chain_head($index)
    set stage 0
    foreach inst $new_chain($index) {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_restitch_$stage"]
            $output connect $net
        }
        incr stage
    }
    $chain_tail($index) disconnect
    $chain_tail($index) connect $net
    puts "Scan restitch: chain $index, [llength $new_chain($index)] flops (was $chain_length($index))"
}

# Chain polarity
# The cut towards scan_out[k] can fall behind an inverter that timing repair
# shared with functional loads, which leaves the chain one inversion off the
# specification's polarity. Such a chain gets one inverter before its cut.
set polarity_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
for {set index 0} {$index < $chain_count} {incr index} {
    if {[chain_inverters $index] % 2 == 0} continue
    set last [lindex $new_chain($index) end]
    set net [[$last findITerm QN] getNet]
    set inverter [odb::dbInst_create $block $polarity_master scan_chain_${index}_polarity]
    set output [odb::dbNet_create $block scan_chain_${index}_inverted]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $output
    $chain_tail($index) disconnect
    $chain_tail($index) connect $output
    lassign [$last getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    puts "Scan restitch: chain $index, one inverter added before its cut to keep the polarity"
}

set removed 0
for {set index 0} {$index < $chain_count} {incr index} {
    foreach inst [lreverse $chain_passed($index)] {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
}

# Scan-only nets left without loads
set dropped 0
foreach net [$block getNets] {
    if {![string match scan_chain_* [$net getName]]} continue
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        [lindex [$net getITerms] 0] disconnect
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "Scan restitch: $removed buffers and $dropped scan nets left over, removed"
