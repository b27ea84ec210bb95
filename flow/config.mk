# Layout flow settings for pcu, read by OpenROAD-flow-scripts from the project root

export DESIGN_NAME = pcu
export PLATFORM    = asap7

# Synthesis
export VERILOG_FILES       = $(sort $(wildcard rtl/*.sv))
export SDC_FILE            = constraints/pcu_func.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/pcu.v
export ASAP7_USE_VT        = LVT SLVT RVT

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corners
# The macros have one typical view, which is read at both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is fixed from netlist freeze, at the die and core of the layout
# signed off in run s3. Both sit on the placement grid (0.054 um sites,
# 0.27 um rows, the core height a whole number of eight-row groups). The
# keep-out takes KEEPOUT_SHARE of the core's width and height at its
# northeast corner, rounded up to whole sites and rows. FREE_AREA_UTILIZATION
# is the target that the outline was sized for, and the floorplan check holds
# the netlist to it.
export DIE_AREA              = 0 0 306.288 192.240
export CORE_AREA             = 2.160 2.160 304.128 190.080
export FREE_AREA_UTILIZATION = 46
export KEEPOUT_SHARE         = 0.25 0.3333
export MACRO_CHANNEL         = 18

export PRE_FLOORPLAN_TCL   = flow/outline.tcl
export POST_FLOORPLAN_TCL  = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL         = flow/tapcell.tcl
export PDN_TCL             = flow/pdn.tcl

# Placement
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = flow/pins.tcl
export POST_RESIZE_TCL               = tools/scan_enable.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# Both trees are built from one buffer size, with the SRAM clock pins off the
# net while they are built. The constraints are read again after the tree,
# and timing is repaired at both corners by the POST_CTS_TCL hook. One
# balance step is about the delay of one clock buffer at the slow corner.
export CLOCK_BUFFER_CELL      = BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -buf_list $(CLOCK_BUFFER_CELL) -root_buf BUFx16f_ASAP7_75t_L \
                                -repair_clock_nets $(CTS_TOOL_ARGS)
export PRE_CTS_TCL            = flow/cts_prepare.tcl
export POST_CTS_TCL           = flow/cts_finish.tcl
export CLOCK_REPORT_TCL       = flow/clock_report.tcl
export FLOW_SDC_FILE          = constraints/pcu_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10
export CLOCK_BALANCE_STEP     = 15
export CLOCK_BALANCE_LEAD     = 15
export SRAM_CLOCK_LEVELS      = 2

# Percentage of the slew limit kept in hand on the scan enable tree, which
# is repaired once after the clock tree, for its routed wires
export SCAN_ENABLE_SLEW_MARGIN = 35

# Global route
export PRE_GLOBAL_ROUTE_TCL  = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_report.tcl

# Detailed route, with a repair on extracted parasitics
export POST_DETAIL_ROUTE_TCL = tools/routed_repair.tcl
export ROUTED_SETUP_MARGIN   = 5
export ROUTED_HOLD_MARGIN    = 5

# Finishing
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
