# free stretches of the north and south edges, between the macros that stand on them
proc edge_spans {edge} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set reach [expr {2 * $dbu}]
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {($edge eq "top" && [$box yMax] > [$die yMax] - $reach) || ($edge eq "bottom" && [$box yMin] < [$die yMin] + $reach)} {
            lappend taken [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        }
    }
    set spans {}
    set start [$die xMin]
    foreach range [lsort -integer -index 0 $taken] {
        lassign $range from to
        if {$from - $start > 2 * $reach} {
            lappend spans [list [expr {$start / double($dbu)}] [expr {$from / double($dbu)}]]
        }
        set start [expr {max($start, $to)}]
    }
    if {[$die xMax] - $start > 2 * $reach} {
        lappend spans [list [expr {$start / double($dbu)}] [expr {[$die xMax] / double($dbu)}]]
    }
    return $spans
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

proc span_region {edge span} {
    lassign $span from to
    return [format "%s:%.3f-%.3f" $edge $from $to]
}

# north: clock, reset, broadcast, activation writes and configuration over the loader
set north [edge_spans top]
if {[llength $north] != 1} {
    error "pins: expected one free stretch on the north edge, found $north"
}
lassign [lindex $north 0] north_from north_to
set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set clock_x [expr {($north_from + $north_to) / 2.0}]
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) -location [list $clock_x $die_top] \
    -pin_size {0.024 0.2} -force_to_die_boundary

# frozen pin map
# Once the top is laid out on the tile's abstract, a new run of the tile keeps every pin where it
# was: I/O placement follows the cells of global placement, and a netlist that maps a few gates
# differently would move pins under the top's wiring. The constraints below made the map.
if {[info exists ::env(TILE_PIN_MAP)] && $::env(TILE_PIN_MAP) ne ""} {
    source $::env(TILE_PIN_MAP)
    utl::info FLW 490 "pins: every pin but the clock from $::env(TILE_PIN_MAP)"
    return
}

set_io_pin_constraint -region [span_region top [lindex $north 0]] \
    -pin_names [port_names {rst_core bc_* aw_* cfg_*}]

# south: each lane pair's drain word between its own accumulator macros, requests and status on the east
set south [edge_spans bottom]
if {[llength $south] != 2} {
    error "pins: expected two free stretches on the south edge, found $south"
}
# Lanes 0 and 1 (drain_data bits 0 to 63) accumulate in the west bank.
set west_word {}
set east_word {}
foreach port [get_ports drain_data*] {
    set name [get_name $port]
    regexp {\[([0-9]+)\]} $name -> bit
    if {$bit < 64} {
        lappend west_word $name
    } else {
        lappend east_word $name
    }
}
set_io_pin_constraint -region [span_region bottom [lindex $south 0]] -pin_names $west_word
set_io_pin_constraint -region [span_region bottom [lindex $south 1]] \
    -pin_names [concat $east_word [port_names {drain_req drain_set drain_col* bank_ready}]]

# scan
set_io_pin_constraint -region left:* -pin_names [port_names {scan_en scan_in*}]
set_io_pin_constraint -region right:* -pin_names [port_names scan_out*]
