# Scan chain stitching by location
#
# Eight chains, scan_in[k] to scan_out[k]. No chain mixes the two clock
# domains: the chains are shared out between the domains so that the longest
# is shortest, and each domain's flops are cut into that many slices of equal
# count from west to east. Inside a slice the chain snakes north through
# bands of 5 um. The scan flops have only QN, so each stage takes the inverse
# of the one before, and a buffer drives each scan_out pin.
#
# A chain must not end on the first stage of a reset synchronizer, whose
# output would then reach the scan_out pin beside the second stage. Such a
# flop is moved to the head of its chain instead.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band [expr {round(5.0 * $dbu)}]

# Clock domain of a flop: the port that its clock net comes from, through
# clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

# First stages of the reset synchronizers: the flops of an instance of the
# synchronizer whose data come from no flop of the same instance
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm Y] eq "NULL"} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set first_stages {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *rst_sync* $name] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set source [data_source $inst]
    set group [string range $name 0 [string last / $name]]
    if {$source eq "" || ![string match SDF* [[$source getMaster] getName]]
        || ![string equal -length [string length $group] $group [$source getName]]} {
        lappend first_stages $inst
    }
}
puts "Scan stitch: [llength $first_stages] synchronizer first stages"

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
        error "Scan stitch: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}
if {![dict size $domains]} {
    error "Scan stitch: no scan flops found"
}

# Chains per domain
# The split that gives the shortest longest chain
set ports [lsort [dict keys $domains]]
if {[llength $ports] > 2} {
    error "Scan stitch: more than two clock domains ($ports)"
}
set best [list $chain_count]
if {[llength $ports] == 2} {
    set best_length 0
    for {set first 1} {$first < $chain_count} {incr first} {
        set counts [list $first [expr {$chain_count - $first}]]
        set longest 0
        foreach port $ports count $counts {
            set longest [expr {max($longest, int(ceil([llength [dict get $domains $port]] / double($count))))}]
        }
        if {$best_length == 0 || $longest < $best_length} {
            set best $counts
            set best_length $longest
        }
    }
}
set shares {}
foreach port $ports count $best {
    dict set shares $port $count
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitch
set chain 0
foreach port [lsort [dict keys $domains]] {
    set flops [lsort -integer -index 1 [dict get $domains $port]]
    set count [dict get $shares $port]
    set length [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $length / $count}]
        set last [expr {($k + 1) * $length / $count - 1}]
        set slice {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            lappend slice [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set slice [lsort -integer -index 2 $slice]
        set slice [lsort -integer -index 1 $slice]
        set head {}
        set rest {}
        foreach flop $slice {
            if {[lindex $flop 0] in $first_stages} {
                lappend head $flop
            } else {
                lappend rest $flop
            }
        }
        set slice [concat $head $rest]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        set stage 0
        foreach flop $slice {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set net [net_of [$inst findITerm QN] "scan_chain_${chain}_$stage"]
            incr stage
        }

        # Scan-out buffer in place of the RTL's tie cell
        set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$scan_out_net getITerms] {
            set tie [$iterm getInst]
            odb::dbInst_destroy $tie
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_${chain}_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $scan_out_net
        $buffer setLocation {*}[[lindex [lindex $slice end] 0] getLocation]
        $buffer setPlacementStatus PLACED

        puts "Scan chain $chain: $port, [llength $slice] flops"
        incr chain
    }
}
