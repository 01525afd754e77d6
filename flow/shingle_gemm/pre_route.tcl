source [file dirname [info script]]/../common/clock_layers.tcl
source [file dirname [info script]]/region_claim.tcl

# corridor capacity
# East-west nets can only run in the 12 um corridors, on M2, M4 and M6, as long parallel runs.
# With M2 to M7 derated by a tenth and M4 and M6 not at all, global route put 77% of the raw tracks
# of the busiest corridor cut to use on M2 and M4 while M6 carried 13%, and detailed route was
# still at 1,180 violations (end-of-line, shorts and spacing on M2 to M4) after 2.5 hours. The
# lower layers now keep room for pin access in the stage fences and for the router's detours, so
# that the long runs move up to M6.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
