# Netlist of a placed DEF, for the scan shift and reset simulations
# Environment: NETLIST_LEFS (technology LEF first), NETLIST_DEF, NETLIST_OUT

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
