# Timing view, parasitics and abstract of the routed block, for one corner
# Environment: VIEW_DIR, VIEW_CORNER, VIEW_SDC, and CORNERS naming that corner alone

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The platform has one set of extraction rules, so both corners' files come
# from the same rules.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set corner $::env(VIEW_CORNER)
write_spef $::env(VIEW_DIR)/pcu_$corner.spef
read_spef $::env(VIEW_DIR)/pcu_$corner.spef

# Timing model
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name pcu_$corner $::env(VIEW_DIR)/pcu_$corner.lib

# Abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pcu.lef
}
