# Global routing layers and capacity

# Clock trunks above the macros' obstructions, on M5 and up; leaf nets take
# the signal layers to reach their registers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)

# Capacity held back for the detailed router
# The first routes crowd the horizontal layers in the multiply-add cluster
# east of the middle, with M4 and M6 twice as busy as M5 and M7. M2 and M3
# keep the platform's reserve for pin access, and the upper layers give up
# less, so that the long horizontal wires there find room above the cells.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

# Slew limit for the repairs after global routing
source [file join [file dirname [info script]] slew_limit.tcl]
