# Timing repair on extracted parasitics after detailed routing
#
# Hold at the fast corner loses about 9 ps between the global-route estimate
# and extraction. The router's own routed repair extracts, repairs, routes
# the changed nets again and keeps a round only where it gains.

set_propagated_clock [all_clocks]
source flow/slew_limit.tcl
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts "Routed repair: $hold_buffers hold buffers"
foreach corner $::env(CORNERS) {
    puts [format "Routed repair %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
