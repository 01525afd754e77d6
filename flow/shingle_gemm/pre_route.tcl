source [file dirname [info script]]/../common/clock_layers.tcl
source [file dirname [info script]]/region_claim.tcl

# corridor capacity
# East-west nets can only run in the 12 um corridors, on M2, M4 and M6, as long parallel runs.
# M4, M6 and M7 are not derated there, and M2, M3 and M5 keep a tenth for pin access. M7 carries
# only the vertical crossings over the tiles and the grid, whose straps at 5.4 um took 11% of it,
# and with a tenth kept back global route overflowed on M7. Derating
# the lower layers further to push the long runs up to M6 left global route with 1,561 of overflow
# after its 30 extra iterations (M2 0.3 to M5 0.1), mostly in the north corridor over T0 and T1
# and around x = 370 um, so the corridors hold no more than this.
set adjustments {M2 0.10 M3 0.10 M4 0.0 M5 0.10 M6 0.0 M7 0.0}
if {[info exists ::env(CORRIDOR_ADJUSTMENTS)]} {
  set adjustments $::env(CORRIDOR_ADJUSTMENTS)
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# clock drops
# Each pair's south corridor tap hangs from the north pair node by one 148 um span over the gap
# between its tiles, where no buffer can stand. Double width and spacing on M7 halve its
# resistance. Its short runs in the corridor keep the normal rule: with M6 doubled as well, the
# north corridor overflowed at the pair nodes of T0 and T1 and of T2 and T3.
create_ndr -name clock_drop -width {M7 *2} -spacing {M7 *2}
set drops 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![string match clk_trunk_*_y [$net getName]]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dy] > 120 * [$block getDbUnitsPerMicron]} {
    assign_ndr -ndr clock_drop -net [$net getName]
    incr drops
  }
}
if {$drops != 4} {
  error "pre_route: $drops clock drops found, not one for each of the 4 pairs"
}
