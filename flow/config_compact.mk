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
# Each rail's M8 straps are as wide as the 1.0 um spacing of wide M8 allows
# at their pitch, and each bumped M9 strap has a second one beside it, which
# takes the static drop under 1.5% per rail.
export PDN_TCL        = flow/pdn_compact.tcl
export PDN_M8_WIDTH   = 1.76
export PDN_M9_BETWEEN = 1

# Placement
# The band under the macro row is 15% lower than the base's. Cells swell in
# global placement until the routes they see take 0.9 of the capacity rather
# than all of it, which spreads the multiply-add cluster; with the default
# the first global route left one edge over capacity there.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# Spare cells
# Clusters of spare gates and scan flops are fixed on a grid of SPARE_PITCH
# over the rows that logic uses, and twice as densely over the control logic
# that late changes touch, after the first global placement and before the
# scan stitch. A square counts as dense for a group of that logic when it
# holds at least SPARE_DENSE_SHARE of the group's cells in its fullest
# square. SPARE_TABLE lists the clusters.
export SPARE_TCL                     = flow/spares.tcl
export SPARE_PITCH                   = 30
export SPARE_DENSE_SHARE             = 0.25
export SPARE_TABLE                   = $(WORK_HOME)/spares.tsv
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/spares_stitch.tcl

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

# Slew limit of the repairs
# After fill, the final extraction put slew over the library's 320 ps on the
# register file's fan-out trees (up to 18 ps), which the repairs had seen under it, so they
# repair to a lower limit.
export FLOW_MAX_SLEW = 300
