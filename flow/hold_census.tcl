# Hold buffers of a database, by what they feed, by clock leaf pair and by stage
# A buffer whose chain ends at a logic gate is classed by the register or
# macro pin at the end of its worst hold path.
# Environment: CENSUS_ODB, CENSUS_REPORT; optional CENSUS_SPEF (else
# estimated parasitics) and CENSUS_STAGES, a list of stage names each with
# the highest hold buffer number in that stage's database.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CENSUS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(CENSUS_SPEF)
    }
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

set block [ord::get_db_block]
set hold_corner fast

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Loads beyond the hold buffers: every input pin or port reached from a net
# through hold buffers alone, as {kind name}
proc end_loads {net} {
    global end_memo
    if {[info exists end_memo($net)]} {
        return $end_memo($net)
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_hold $inst]} {
            if {$pin eq "A"} {
                lappend loads {*}[end_loads [[$inst findITerm Y] getNet]]
            }
        } elseif {[[$inst getMaster] isBlock]} {
            lappend loads [list sram [$inst getName]/$pin]
        } elseif {[string match {*DF*} [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend loads [list scan [$inst getName]/$pin]
        } elseif {[string match {*DF*} [[$inst getMaster] getName]] && $pin eq "D"} {
            lappend loads [list data [$inst getName]/$pin]
        } else {
            lappend loads [list logic [$inst getName]/$pin]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName]]
    }
    set end_memo($net) $loads
    return $loads
}

# Clock leaf of a register or macro pin: the cell that drives its clock net
proc clock_leaf {pin_name} {
    if {[string first / $pin_name] < 0} {
        return port
    }
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [string last / $pin_name]-1]]
    if {$inst eq "NULL"} {
        return "?"
    }
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set driver [driver_of [$iterm getNet]]
            return [expr {$driver eq "" ? "port" : [$driver getName]}]
        }
    }
    return "?"
}

# Clock gate above a leaf, or the clock port for an ungated leaf
proc clock_gate {leaf} {
    if {$leaf in {port ?}} {
        return $leaf
    }
    set inst [[ord::get_db_block] findInst $leaf]
    while {$inst ne "NULL"} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input "NULL"
        foreach name {A CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq "NULL"} break
        foreach bterm [$input getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $input]
        if {$driver eq ""} break
        set inst $driver
    }
    return "?"
}

# Stage of a buffer, from the number in its name
set stage_limits [expr {[info exists ::env(CENSUS_STAGES)] ? $::env(CENSUS_STAGES) : {}}]
proc stage_of {name} {
    global stage_limits
    set number [string range $name 4 end]
    foreach {stage limit} $stage_limits {
        if {$number <= $limit} {
            return $stage
        }
    }
    return [expr {[llength $stage_limits] ? "later" : "all"}]
}

# Top module instance of a pin, or the port
proc module_of {pin_name} {
    if {[string first / $pin_name] < 0} {
        return port
    }
    set head [lindex [split $pin_name /] 0]
    return [expr {[string match u_* $head] ? $head : "top"}]
}

# Worst hold path into each end pin
proc hold_path {pin_name} {
    global hold_path_memo hold_corner
    if {[info exists hold_path_memo($pin_name)]} {
        return $hold_path_memo($pin_name)
    }
    set result [list "?" "?" 0 0 "?" "?" ""]
    if {[string first / $pin_name] < 0} {
        set ends [find_timing_paths -path_delay min -to [get_ports $pin_name] -corner $hold_corner]
    } elseif {[get_property [get_pins $pin_name] is_register_clock] || ![llength [get_timing_edges -to [get_pins $pin_name]]]} {
        set ends [find_timing_paths -path_delay min -to [get_pins $pin_name] -corner $hold_corner]
    } else {
        set ends [find_timing_paths -path_delay min -through [get_pins $pin_name] -corner $hold_corner]
    }
    if {[llength $ends]} {
        set end [lindex $ends 0]
        set start [get_full_name [get_property $end startpoint]]
        set launch_clock 0.0
        set points [get_property $end points]
        if {[llength $points]} {
            set launch_clock [get_property [lindex $points 0] arrival]
        }
        set skew [expr {[$end target_clk_arrival] * 1e12 - $launch_clock}]
        set finish [get_full_name [get_property $end endpoint]]
        set result [list [clock_leaf $start] [clock_leaf $finish] [expr {[get_property $end slack]}] $skew \
            [module_of $start] [module_of $finish] $finish]
    }
    set hold_path_memo($pin_name) $result
    return $result
}

# Census
set classes {sram scan data logic port}
set class_label {sram "SRAM inputs" scan "scan inputs (SI)" data "flop D inputs" logic "other inputs" port "output ports"}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set loads [end_loads [[$inst findITerm Y] getNet]]
    set kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
    set class logic
    foreach kind $classes {
        if {$kind in $kinds} {
            set class $kind
            break
        }
    }
    set load ""
    foreach entry $loads {
        if {[lindex $entry 0] eq $class} {
            set load [lindex $entry 1]
            break
        }
    }
    lassign [hold_path $load] launch capture slack skew launch_module capture_module finish

    # Through logic, the class goes by the register or macro pin at the end
    if {$class eq "logic" && $finish ne ""} {
        set finish_inst [$block findInst [string range $finish 0 [string last / $finish]-1]]
        set finish_pin [string range $finish [string last / $finish]+1 end]
        if {$finish_inst ne "NULL" && [[$finish_inst getMaster] isBlock]} {
            set class sram
        } elseif {$finish_pin eq "SI"} {
            set class scan
        } elseif {$finish_pin eq "D"} {
            set class data
        }
        set load $finish
    }
    dict incr by_module_pair "$class $launch_module $capture_module"
    set stage [stage_of [$inst getName]]
    dict incr by_class $class
    dict incr by_class_stage $class,$stage
    dict incr stages $stage
    dict incr by_pair "$class $launch $capture"
    set gate_pair "$class [clock_gate $launch] [clock_gate $capture]"
    dict incr by_gate_pair $gate_pair
    dict lappend gate_pair_slack $gate_pair $slack
    if {$launch eq $capture} {
        dict incr same_leaf $class
    } elseif {[clock_gate $launch] eq [clock_gate $capture]} {
        dict incr same_gate $class
    } else {
        dict incr other_gate $class
    }
    dict lappend class_skew $class $skew
    dict lappend class_slack $class $slack
    if {[string first / $load] >= 0 && ![info exists end_seen($load)]} {
        set end_seen($load) 1
        dict incr end_pins $class
    }
}

# Root nets of the chains, by class of their first buffer
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set net [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [is_hold $driver]} continue
    set chain_roots($net) 1
}

# Report
set out [open $::env(CENSUS_REPORT) w]
puts $out "Hold buffer census of $::env(CENSUS_ODB)"
puts $out "Hold buffers: $total, in chains from [array size chain_roots] nets\n"

set stage_names [lsort -unique [dict keys $stages]]
if {[llength $stage_limits]} {
    set stage_names {}
    foreach {stage limit} $stage_limits {
        lappend stage_names $stage
    }
    if {[dict exists $stages later]} {
        lappend stage_names later
    }
}
set header [format "%-20s %8s %9s" class buffers "end pins"]
foreach stage $stage_names {
    append header [format " %13s" $stage]
}
append header [format " %9s %9s %9s %9s %9s" "same leaf" "same gate" "other" "skew ps" "slack ps"]
puts $out $header
foreach class $classes {
    if {![dict exists $by_class $class]} continue
    set line [format "%-20s %8d %9d" [dict get $class_label $class] [dict get $by_class $class] \
        [expr {[dict exists $end_pins $class] ? [dict get $end_pins $class] : 0}]]
    foreach stage $stage_names {
        set count [expr {[dict exists $by_class_stage $class,$stage] ? [dict get $by_class_stage $class,$stage] : 0}]
        append line [format " %13d" $count]
    }
    set skews [dict get $class_skew $class]
    set slacks [dict get $class_slack $class]
    foreach name {same_leaf same_gate other_gate} {
        set value [set $name]
        append line [format " %9d" [expr {[dict exists $value $class] ? [dict get $value $class] : 0}]]
    }
    append line [format " %9.1f %9.1f" [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] \
        [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
    puts $out $line
}
puts $out "\nSame leaf: the launching register shares the capturing register's leaf buffer."
puts $out "Same gate: both leaves hang below the same clock gate (or the same ungated port)."
puts $out "Skew: capture clock arrival less launch clock arrival at the $hold_corner corner, mean per buffer."
puts $out "Slack: present hold slack of the worst path through the buffer's chain, mean per buffer.\n"

puts $out [format "%-8s %-20s %-20s %8s" class "launch module" "capture module" buffers]
set pairs [lsort -integer -decreasing -stride 2 -index 1 $by_module_pair]
foreach {key count} [lrange $pairs 0 39] {
    lassign $key class launch capture
    puts $out [format "%-8s %-20s %-20s %8d" $class $launch $capture $count]
}
puts $out ""

puts $out [format "%-8s %-40s %-40s %8s %9s" class "launch clock gate" "capture clock gate" buffers "slack ps"]
set pairs [lsort -integer -decreasing -stride 2 -index 1 $by_gate_pair]
foreach {key count} [lrange $pairs 0 39] {
    lassign $key class launch capture
    set slacks [dict get $gate_pair_slack $key]
    puts $out [format "%-8s %-40s %-40s %8d %9.1f" $class $launch $capture $count \
        [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
}
puts $out ""

puts $out [format "%-8s %-44s %-44s %8s" class "launch leaf" "capture leaf" buffers]
set pairs [lsort -integer -decreasing -stride 2 -index 1 $by_pair]
foreach {key count} [lrange $pairs 0 59] {
    lassign $key class launch capture
    puts $out [format "%-8s %-44s %-44s %8d" $class $launch $capture $count]
}
close $out
puts "Hold census: $total hold buffers, report in $::env(CENSUS_REPORT)"
