source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]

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

# memory clock buffers
# The memory clock pins hung straight on register leaves loaded those leaves past the clock slew limit
# (0.12 ns at SS), so each memory gets a leaf buffer of its own, fed from the net above the leaf it sat on.
set touched {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fake* [$master getName]]} {
        lappend memories $inst
    }
}
set count 0
foreach memory $memories {
    set pins {}
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        continue
    }
    set leaf [[lindex $pins 0] getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "eco: [$leaf getName] at [$memory getName] has no clock buffer as driver"
    }
    set parent [[$driver findITerm A] getNet]

    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_memory_$count"]
    set net [odb::dbNet_create $block "clknet_memory_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    set pin [[lindex $pins 0] getBBox]
    $buffer setLocation [$pin xCenter] [$pin yCenter]
    $buffer setPlacementStatus PLACED
    lappend touched $parent $leaf $net
    puts "eco: [$memory getName] moved from [$leaf getName] to [$net getName] under [$parent getName]"
    incr count
}
global_connect

# legalise, then reroute every net whose pins moved
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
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
puts "eco: $count memory clock buffers, $moved cells placed or moved, [llength $touched] nets to reroute"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
