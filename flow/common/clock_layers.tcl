# clock trunk layers
# The trunks take the two highest routing layers of the level, one of each direction.
# ORFS erases MAX_ROUTING_LAYER in the clock tree stage, so the level repeats it as CLOCK_TOP_LAYER.
if {[info exists ::env(MAX_ROUTING_LAYER)]} {
    set upper_name $::env(MAX_ROUTING_LAYER)
} elseif {[info exists ::env(CLOCK_TOP_LAYER)]} {
    set upper_name $::env(CLOCK_TOP_LAYER)
} else {
    error "clock_layers: neither MAX_ROUTING_LAYER nor CLOCK_TOP_LAYER is set"
}
set tech [ord::get_db_tech]
set upper [$tech findLayer $upper_name]
if {$upper eq "NULL" || [$upper getType] ne "ROUTING"} {
    error "clock_layers: $upper_name is no routing layer"
}
set lower [$tech findRoutingLayer [expr {[$upper getRoutingLevel] - 1}]]
if {[$lower getDirection] eq [$upper getDirection]} {
    error "clock_layers: [$lower getName] and [$upper getName] run the same way"
}
set clock_layers [list [$lower getName] [$upper getName]]

set_routing_layers -clock [join $clock_layers -]
set_wire_rc -clock -layers $clock_layers
puts "clock_layers: clock nets on [join $clock_layers { and }]"
