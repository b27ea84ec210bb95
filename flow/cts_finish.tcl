# SRAM clock pins, tree balance and timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan chains in clock tree order
source [file join [file dirname [info script]] scan_restitch.tcl]

# Clock port at the root of a net, through buffers only; empty behind a clock
# gate or any other cell
proc ungated_root {net} {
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
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Register leaves of the ungated tree, by clock port: {port {net {x y} ...} ...}
# with the places of the registers that each leaf drives
proc register_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks [[$iterm getInst] getLocation]
            }
        }
        if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} continue
        set port [ungated_root $net]
        if {$port eq ""} continue
        dict lappend leaves $port [list $net $sinks]
    }
    return $leaves
}

# SRAM clock pins onto the register tree
# A macro's clock pin lies far up its channel, away from every register, so
# each gets a buffer of its own beside the pin. That buffer hangs on the tree
# SRAM_CLOCK_LEVELS levels above the leaf with the nearest registers. One
# level up left the macros 20 to 70 ps behind the registers' mean, which
# costs hold buffers on the short paths into them (50 ps of hold time in their
# views). From two levels up they come within about 35 ps of the mean. A
# macro's own clock gate takes the buffer's place, beside the pin.
proc sram_clock_parent {net} {
    for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [[[$iterm getInst] findITerm A] getNet]
            }
        }
    }
    return $net
}

set leaves [register_leaves]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BUFFER_CELL)]
foreach entry $::sram_clock_pins {
    lassign $entry name port gate
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net sinks
        foreach sink $sinks {
            lassign $sink x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set parent [sram_clock_parent $best]

    # A gate may take instead the net at the same level whose driver lies
    # nearest its pin
    if {$gate ne "" && [info exists ::env(SRAM_GATE_NEAREST_DRIVER)]} {
        set driver_distance ""
        foreach leaf [dict get $leaves $port] {
            set candidate [sram_clock_parent [lindex $leaf 0]]
            set driver ""
            foreach iterm [$candidate getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} continue
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$driver_distance eq "" || $distance < $driver_distance} {
                set parent $candidate
                set driver_distance $distance
            }
        }
    }
    if {$gate ne ""} {
        set gate_inst [$block findInst $gate]
        [$gate_inst findITerm CLK] connect $parent
        $gate_inst setLocation $pin_x $pin_y
        $gate_inst setPlacementStatus PLACED
        puts [format "Clock tree: %s clk gated by %s from %s, %.1f um from the nearest register" $name \
            $gate [$parent getName] [expr {$best_distance / double($dbu)}]]
        continue
    }
    set base [string map {\\ "" [ _ ] "" . _ / _} $name]
    set buffer [odb::dbInst_create $block $buffer_master ${base}_clock_buffer]
    set net [odb::dbNet_create $block ${base}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s clk buffered from %s, %.1f um from the nearest register" $name \
        [$parent getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Tree balance
# axi_clk has a tenth of the registers of core_clk and a shallower tree, but
# the two are timed as one source. Buffers at the axi_clk root delay its tree
# until the mean register latencies agree at the slow corner. The estimate
# puts core_clk about 25 ps later than extraction of the routed trees does,
# so axi_clk is left CLOCK_BALANCE_LEAD ahead of it here.
source $::env(CLOCK_REPORT_TCL)
estimate_parasitics -placement

proc mean_latency {clock corner} {
    lassign [clock_arrivals [get_clocks $clock] $corner] registers
    set times [lmap entry $registers {lindex $entry 1}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set core_mean [mean_latency core_clk slow]
set port_box [[$block findBTerm axi_clk] getBBox]
set port_place [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu) + 2.0}]]
for {set stage 0} {$stage < 12} {incr stage} {
    set gap [expr {$core_mean - [mean_latency axi_clk slow]}]
    puts [format "Clock tree: core_clk mean latency %.1f ps, axi_clk %.1f ps behind it" $core_mean $gap]
    if {$gap < $::env(CLOCK_BALANCE_LEAD) + $::env(CLOCK_BALANCE_STEP) / 2.0} break
    set buffer [insert_buffer -net axi_clk -buffer_cell $::env(CLOCK_BUFFER_CELL) -location $port_place \
        -buffer_name axi_clk_delay_$stage -net_name axi_clk_delay_$stage]
    set_dont_touch $buffer
    estimate_parasitics -placement
}

# Constraints with the tree
# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] slew_limit.tcl]
estimate_parasitics -placement
clock_report $::env(REPORTS_DIR)/4_clock_tree_built.rpt

# Timing repair at both corners
# The repair names the buffers that it adds for hold after "hold".
proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
set setup_hold_buffers [hold_buffer_count]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set hold_buffers [hold_buffer_count]

# Scan enable tree
# Both modes hold scan_en constant, so the timer gives its tree no slew, and
# timing repair sizes and buffers that tree blind. Its limits are repaired
# here with the case analysis lifted and a margin for the routed wires, and
# the tree is then kept out of every later repair.
proc scan_enable_tree {} {
    set nets {}
    set cells {}
    set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} continue
            lappend cells $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return [list $nets $cells]
}

detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
lassign [scan_enable_tree] scan_nets scan_cells
foreach object [concat $scan_nets $scan_cells] {
    $object setDoNotTouch 1
}
puts "Scan enable tree: [llength $scan_cells] buffers and inverters on [llength $scan_nets] nets, kept from later repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Clock tree: $hold_buffers hold buffers after repair, $setup_hold_buffers of them from the setup pass"
foreach corner $::env(CORNERS) {
    puts [format "Clock tree %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
