# Slew limit of the flow's repairs
# Metal fill and the final extraction add a few percent of slew after the
# last repair. A revision that sets FLOW_MAX_SLEW (ps) repairs to that lower
# limit, while sign-off keeps the library's.
if {[info exists ::env(FLOW_MAX_SLEW)]} {
    set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
}
