source [file dirname [info script]]/../common/clock_layers.tcl
source [file dirname [info script]]/region_claim.tcl

# corridor capacity
# East-west nets can only run in the 12 um corridors, on M2, M4 and M6, as long parallel runs.
# M4 and M6 are not derated there, and M2 to M7 otherwise keep a tenth for pin access. Derating
# the lower layers further to push the long runs up to M6 left global route with 1,561 of overflow
# after its 30 extra iterations (M2 0.3 to M5 0.1), mostly in the north corridor over T0 and T1
# and around x = 370 um, so the corridors hold no more than this.
set adjustments {M2 0.10 M3 0.10 M4 0.0 M5 0.10 M6 0.0 M7 0.10}
if {[info exists ::env(CORRIDOR_ADJUSTMENTS)]} {
  set adjustments $::env(CORRIDOR_ADJUSTMENTS)
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
