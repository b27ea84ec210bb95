# Layout flow settings of the 900 MHz grade of pcu, as changes to the base's

include flow/config.mk

# Constraints at the grade's clock periods
export SDC_FILE      = constraints/pcu_900_func.sdc
export FLOW_SDC_FILE = constraints/pcu_900_func.sdc

# Pins
# The grade drops into the base's slot, so every signal pin keeps the base's
# layer, shape and place.
export PIN_PLACEMENT_DEF = build/flow/final.def

# Clock tree balance
# The shadow configuration lanes (axi_clk) feed the active copy (core_clk)
# through a wire, and the two trees share no clock path, so the full 5%
# derate falls on both. With axi_clk led by 15 ps as in the base, hold repair
# put 1,503 buffers on those paths, and 300 of them stayed with axi_clk 40 ps
# behind. Here axi_clk is balanced to arrive 60 ps after core_clk at the slow
# corner (about 33 ps at the fast one). The paths the other way, from
# core_clk registers into the AXI read and status registers, then carry the
# hold padding, and there are few of them.
export CLOCK_BALANCE_LEAD = -60

# Port buffers
# Every signal input port gets its buffer back after timing-driven placement.
export POST_GLOBAL_PLACE_TCL = flow/port_buffers.tcl
