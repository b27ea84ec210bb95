# Placed netlist for the equivalence check, without scan outputs and cells
# that have no function
# Environment: EQ_NETLIST, the file to write

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_NETLIST)
