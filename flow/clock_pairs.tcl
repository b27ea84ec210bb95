# Worst setup and hold slack between each pair of functional clocks, on the
# routed design's extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

set out [open $::env(PAIRS_REPORT) w]
puts $out [format "%-9s %-9s %-6s %12s %12s %8s" launch capture corner "setup ps" "hold ps" paths]
foreach launch {core_clk axi_clk} {
    foreach capture {core_clk axi_clk} {
        foreach corner $::env(CORNERS) {
            set figures {}
            foreach side {max min} {
                set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
                lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
            }
            set count [llength [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1]]
            puts $out [format "%-9s %-9s %-6s %12s %12s %8d" $launch $capture $corner {*}$figures $count]
        }
    }
}
close $out
