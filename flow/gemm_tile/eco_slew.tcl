source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]

# routed parasitics, read for each corner
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_start.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# routing layers as at global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] .. common clock_layers.tcl]

# places, masters and pins before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# slew repair alone
# Only the nets over the limit change, so detailed route reroutes a handful of nets and the rest of
# the tile keeps its wires.
remove_fillers
global_route -start_incremental
repair_design_helper

# cells the repair left alone are locked while the new and resized ones are legalised
set locked {}
foreach inst [$block getInsts] {
    set key [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $key]
        && [dict get $before $key] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# a net keeps its wires only if its pins are the same and none of them moved or changed size
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set stale [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$stale} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set key [$inst getName]
            if {![dict exists $before $key] || [dict get $before $key] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
                set stale 1
                break
            }
        }
    }
    if {$stale} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
utl::info FLW 491 "eco_slew: $changed nets lose their wires"
if {$changed > 200} {
    error "eco_slew: $changed nets to route again, more than an ECO should touch"
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "eco_slew: unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
