# clock trunk layers
# The trunks take the two highest routing layers of the level, one of each direction.
set tech [ord::get_db_tech]
set upper [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$upper eq "NULL" || [$upper getType] ne "ROUTING"} {
    error "clock_layers: $::env(MAX_ROUTING_LAYER) is no routing layer"
}
set lower [$tech findRoutingLayer [expr {[$upper getRoutingLevel] - 1}]]
if {[$lower getDirection] eq [$upper getDirection]} {
    error "clock_layers: [$lower getName] and [$upper getName] run the same way"
}
set clock_layers [list [$lower getName] [$upper getName]]

set_routing_layers -clock [join $clock_layers -]
set_wire_rc -clock -layers $clock_layers
puts "clock_layers: clock nets on [join $clock_layers { and }]"
