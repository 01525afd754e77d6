source [file dirname [info script]]/../common/clock_layers.tcl
source [file dirname [info script]]/region_claim.tcl

# corridor capacity
# East-west nets can only run in the 12 um corridors, on M2, M4 and M6, as long parallel runs.
# M4 and M6 are not derated there, and M2 keeps a tenth for pin access in the stage fences.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
