# Timing of the routed design on extracted parasitics, at each corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
        puts [format "Final %s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
            [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
    }
}

# Cells
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[$master getType] ne "CORE"} {
        dict incr counts physical
    } elseif {[string match hold* [$inst getName]]} {
        dict incr counts hold_buffer
        dict incr counts cell
    } else {
        dict incr counts cell
    }
}
puts "Final cells: $counts"

source $::env(CLOCK_REPORT_TCL)
clock_report $::env(REPORTS_DIR)/6_clock_tree.rpt

report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Scan enable tree
# Both modes hold scan_en constant, so its tree shows no slew until the case
# analysis is lifted.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
report_check_types -max_slew
set_case_analysis 0 [get_ports scan_en]
