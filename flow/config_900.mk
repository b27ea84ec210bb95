# Layout flow settings of the 900 MHz grade of pcu, as changes to the base's

include flow/config.mk

# Constraints at the grade's clock periods
export SDC_FILE      = constraints/pcu_900_func.sdc
export FLOW_SDC_FILE = constraints/pcu_900_func.sdc

# Pins
# The grade drops into the base's slot, so every signal pin keeps the base's
# layer, shape and place.
export PIN_PLACEMENT_DEF = build/flow/final.def
