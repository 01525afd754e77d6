source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]

# routed parasitics, read for each corner
# A single extract_parasitics in this two-corner session left the nets unannotated, and the
# slews then read far below sign-off's.
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_start.spef

# routing layers as at global route
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
source [file join [file dirname [info script]] .. common clock_layers.tcl]

remove_fillers
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# memory leaf buffers beside the leaf buffers they copy
# Placed at the memory pin, each one pulled a branch of the register tree across to the macro, and
# the branch into bank 1, set 1 reached 64 ps at SS. The buffer now stands next to the nearest other
# load of its input net and drives the wire to the macro itself. A BUFx8 is enough for one macro and
# loads the branch with a third of the input capacitance of a BUFx24.
foreach inst [$block getInsts] {
    if {![string match clkbuf_memory_* [$inst getName]]} {
        continue
    }
    regsub {^BUFx24} [[$inst getMaster] getName] BUFx8 smaller
    $inst swapMaster [[ord::get_db] findMaster $smaller]
    lassign [$inst getLocation] x y
    set nearest ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    if {$nearest ne ""} {
        $inst setLocation {*}[$nearest getLocation]
        puts [format "eco: %s moved %.1f um to %s" [$inst getName] \
            [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}] [$nearest getName]]
    }
}

# repeaters on the scan_out nets
# The chains end wherever their last flop stands, up to 90 um from the scan_out pins in the middle of
# the east edge, and repair_design leaves a net into a port alone. A repeater every 20 um keeps each
# stretch of thin wire under the transition limit.
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} {
        continue
    }
    set net [$port getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$driver getLocation] from_x from_y
    set pin [$port getBBox]
    set to_x [expr {min([$pin xMin], [[$block getCoreArea] xMax] - 2 * $dbu)}]
    set to_y [$pin yMin]
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    set count [expr {int($length / 20.0)}]
    set master [$driver getMaster]
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set buffer [odb::dbInst_create $block $master "scan_out_repeater_[string map {[ _ ] {}} [$port getName]]_$index"]
        set stretch [odb::dbNet_create $block "[$buffer getName]_in"]
        [$driver findITerm Y] disconnect
        [$driver findITerm Y] connect $stretch
        [$buffer findITerm A] connect $stretch
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
            [expr {round($from_y + $fraction * ($to_y - $from_y))}]
        $buffer setPlacementStatus PLACED
        set driver $buffer
        incr repeaters
    }
    puts [format "eco: %s, %.0f um from its driver, %d repeaters" [$port getName] $length $count]
}
global_connect

# slew, hold and setup in the functional mode
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -verbose

# hold in the shift mode
# The functional SDC makes the chain ports false paths, so the hops from scan_in to the first flops
# had no hold repair in the flow. The shift constraints are read for one more hold pass.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_worst_slack -min

# legalise the new and resized cells around the others
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# reroute every net of a cell that is new, resized or moved
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}

set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $repeaters scan_out repeaters, $changed cells new, resized or moved, [llength $touched] nets to reroute"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The constraints are those of the routed tile, since the session now holds the shift set.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
