# Layout flow settings of the low-power revision pcu_lp, as changes to the base's

include flow/config.mk

# Constraints of the revision
export SDC_FILE      = constraints/pcu_lp_func.sdc
export FLOW_SDC_FILE = constraints/pcu_lp_func.sdc

# Pins
# The revision drops into the base's slot, so every signal pin keeps the
# base's layer, shape and place.
export PIN_PLACEMENT_DEF = build/flow/final.def

# Clock tree balance
# axi_clk arrives 60 ps after core_clk at the slow corner, as in the grade,
# so that the shadow-to-active configuration paths need no hold buffers.
export CLOCK_BALANCE_LEAD = -60

# Port buffers
# Every signal input port gets its buffer back after timing-driven placement.
export POST_GLOBAL_PLACE_TCL = flow/port_buffers.tcl

# Macro clock gates
# Each gate stands beside its macro's clock pin and hangs two levels above a
# register leaf, as the base's macro clock buffers do. The Gaussian macros of
# the north row lie 95 to 160 um from their nearest registers, so a gate on
# the net above the nearest register's leaf gets a long clock wire. Each gate
# takes instead the net at that level whose driver lies nearest its pin
# (run r30, pass 4 against pass 1).
export SRAM_GATE_NEAREST_DRIVER = 1

# Slew limit of the repairs
# After fill, the final extraction put slew over the library's 320 ps on the
# register file's fan-out trees and the scan enable tree (up to 47 ps), which the repairs had seen under it, so they
# repair to a lower limit.
export FLOW_MAX_SLEW = 300

# Scan enable tree
# Routed, one inverter of the tree put 465 ps of slew on its two flops where
# the tree step had estimated it under 65% of the limit, so the tree step
# keeps 70% of the limit in hand here.
export SCAN_ENABLE_SLEW_MARGIN = 70
