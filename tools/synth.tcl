# Synthesis of pcu with gatesyn, in the layout flow's environment
# Words: netlist, stages folder, reports folder

lassign $argv netlist stages reports
file mkdir $stages $reports
set_thread_count $::env(NUM_CORES)

# Libraries at the slow corner, macros last
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef -library $lef
}

# Cells
# Flops without a scan twin (DFFHQx4 has Q where the scan flops have QN) and
# latches are barred, so that every flop can take a scan twin after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx*}
set_tie_cells -high [split $::env(TIEHI_CELL_AND_PORT)] -low [split $::env(TIELO_CELL_AND_PORT)] -per_port

# Registers
# Registers stay one to one with the RTL and keep their polarity, so that
# the equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay apart in the netlist for counting, with logic optimized across them.
set_keep_hierarchy -all -across

read_rtl -top $::env(DESIGN_NAME) $::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates
# A gate that synthesis finds always enabled would go, so all are kept.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $stages

report_cell_usage > $reports/synth_cells.txt
report_cell_usage -flat > $reports/synth_cells_flat.txt
report_design_area
report_checks -path_count 20 -format end > $reports/synth_paths.txt
report_checks > $reports/synth_worst.txt
write_netlist $netlist
