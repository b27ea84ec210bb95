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
# The outline is sized in PRE_FLOORPLAN_TCL from the synthesized area, so
# that cells and macros fill FREE_AREA_UTILIZATION percent of the core
# outside the keep-out. The keep-out takes KEEPOUT_SHARE of the core's width
# and height at its northeast corner.
export CORE_ASPECT_RATIO     = 0.625
export CORE_MARGIN           = 2.16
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
