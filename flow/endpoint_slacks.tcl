# Setup slack of every endpoint at the slow corner, for the endpoint census
# Environment: ENDPOINT_STAGE (3_place or 4_cts), ENDPOINT_OUT

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENDPOINT_STAGE).odb $::env(ENDPOINT_STAGE).sdc
estimate_parasitics -placement

set out [open $::env(ENDPOINT_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
    puts $out [format "slack\tmax\tslow\t%s\t%.4f\t%s\t-" $::env(ENDPOINT_STAGE) \
        [expr {[get_property $path slack] / 1000.0}] $endpoint]
    incr count
}
close $out
puts "Endpoint slacks: $count endpoints of $::env(ENDPOINT_STAGE) written to $::env(ENDPOINT_OUT)"
