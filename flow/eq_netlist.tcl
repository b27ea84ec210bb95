# Placed or final netlist for the equivalence check, without scan outputs and
# cells that have no function
# Environment: EQ_NETLIST, the file to write; EQ_STAGE, the database (3_place
# unless set)

set stage 3_place
if {[info exists ::env(EQ_STAGE)] && $::env(EQ_STAGE) ne ""} {
    set stage $::env(EQ_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_NETLIST)
