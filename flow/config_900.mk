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
# put 1,503 buffers on those paths. Here axi_clk is balanced to arrive 40 ps
# after core_clk at the slow corner instead. The paths the other way, from
# core_clk registers into the AXI read and status registers, then carry the
# hold padding, and there are few of them.
export CLOCK_BALANCE_LEAD = -40
