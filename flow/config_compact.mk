# Layout flow settings of the derivative pcu_compact, as changes to the base's

include flow/config.mk

export SDC_FILE      = constraints/pcu_compact_func.sdc
export FLOW_SDC_FILE = constraints/pcu_compact_func.sdc

# Outline
# The slot of the SoC's cost-down derivative replaces the base's outline
# rule: a die of 48,500 to 50,050 um2 at about 1.6:1. The core is 5,120 sites
# by 80 eight-row groups. The keep-out keeps the base's share of the core at
# its northeast corner.
export DIE_AREA  = 0 0 280.800 177.120
export CORE_AREA = 2.160 2.160 278.640 174.960
export SLOT_AREA = 48500 50050
export FREE_AREA_UTILIZATION =
export PRE_FLOORPLAN_TCL = flow/slot.tcl

# Power grid
export PDN_TCL      = flow/pdn_compact.tcl
export PDN_M8_WIDTH = 1.6

# Pins
# Every signal pin keeps the base's edge and order.
export PIN_ORDER_DEF       = build/flow/final.def
export PRE_IO_PLACEMENT_TCL = flow/pins_order.tcl

# Clock tree balance
# As in the 900 MHz grade, axi_clk arrives after core_clk, so that the
# shadow-to-active configuration paths need no hold buffers.
export CLOCK_BALANCE_LEAD = -60

# Port buffers
export POST_GLOBAL_PLACE_TCL = flow/port_buffers.tcl
