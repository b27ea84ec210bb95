# Insertion delay and skew of each clock tree, by corner

# Late clock arrival at each rising-edge clock pin of a clock, at one corner,
# as {pin_name time}; macros are listed apart
proc clock_arrivals {clock corner} {
    set head "([get_name $clock] ^) r "
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            lappend macros [list [get_full_name $pin] $late]
        } else {
            lappend registers [list [get_full_name $pin] $late]
        }
    }
    return [list $registers $macros]
}

proc clock_report {file} {
    set out [open $file w]
    puts $out [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
    set means {}
    set macro_lines {}
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        foreach clock [all_clocks] {
            lassign [clock_arrivals $clock $corner] registers macros
            if {![llength $registers]} continue
            set times [lmap entry $registers {lindex $entry 1}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set means $corner [get_name $clock] $mean
            puts $out [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" [get_name $clock] $corner \
                [llength $times] $low $mean $high [expr {$high - $low}]]
            foreach entry $macros {
                lassign $entry name time
                lappend macro_lines [format "%-6s %-50s %9.1f %+9.1f" $corner $name $time [expr {$time - $mean}]]
            }
        }
    }

    puts $out "\nMean insertion delay of core_clk less that of axi_clk"
    dict for {corner clocks} $means {
        if {[dict exists $clocks core_clk] && [dict exists $clocks axi_clk]} {
            puts $out [format "%-6s %+9.1f ps" $corner [expr {[dict get $clocks core_clk] - [dict get $clocks axi_clk]}]]
        }
    }

    puts $out "\nSRAM clock pins: latency and offset from their clock's mean"
    foreach line $macro_lines {
        puts $out $line
    }

    puts $out "\nThe router's own figures"
    with_output_to_variable text {report_clock_latency -digits 1}
    puts $out $text
    with_output_to_variable text {report_clock_skew -setup -digits 1}
    puts $out $text
    with_output_to_variable text {report_clock_skew -hold -digits 1}
    puts $out $text
    close $out

    set in [open $file]
    puts [read $in]
    close $in
}
