# floorplan and scan rules on a placed database, for either level
# usage: openroad -exit -no_splash scripts/check_floorplan.tcl with LEVEL, ODB and CONFIG in the environment

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set checked 0

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc expect {condition text} {
    global failures checked
    incr checked
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok      $text"
    } else {
        puts "FAILED  $text"
        lappend failures $text
    }
}

# flow settings
set settings {}
set channel [open $::env(CONFIG)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $channel
set top_layer [dict get {gemm_tile M6 shingle_gemm M7} $level]
expect {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $top_layer} \
    "routing stops at $top_layer (MAX_ROUTING_LAYER)"

# clock trunks on the two highest routing layers of the level
set tech [ord::get_db_tech]
set upper [$tech findLayer $top_layer]
set lower [$tech findRoutingLayer [expr {[$upper getRoutingLevel] - 1}]]
# the hook is clock_layers.tcl itself or a level script that sources it
set pre_cts ""
if {[dict exists $settings PRE_CTS_TCL]} {
    set pre_cts [dict get $settings PRE_CTS_TCL]
    foreach {make_name path} [list {$(TILE_FLOW)} [file dirname $::env(CONFIG)] {$(SHINGLE_FLOW)} [file dirname $::env(CONFIG)] \
                                  {$(COMMON_FLOW)} flow/common] {
        set pre_cts [string map [list $make_name $path] $pre_cts]
    }
}
set sources_layers [expr {[string match *clock_layers.tcl $pre_cts]}]
if {!$sources_layers && [file exists $pre_cts]} {
    set channel [open $pre_cts]
    set sources_layers [regexp {(?n)^\s*source\s.*clock_layers\.tcl} [read $channel]]
    close $channel
}
expect {$sources_layers} "clock trunks set to [$lower getName] and [$upper getName] before the clock tree ($pre_cts)"

# areas
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set flops 0
set scan_flops 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![string match DLL* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr flops
        if {[string match SDF* [$master getName]]} {
            incr scan_flops
        }
    }
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
puts [format "info    core %.1f um2, cells and macros %.1f um2, utilisation %.1f%%" $core_area $cell_area $utilisation]

# scan
expect {$flops > 0 && $scan_flops == $flops} "every flop is a scan flop ($scan_flops of $flops)"

# pins on their edges
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

proc expected_side {level name} {
    if {$level eq "gemm_tile"} {
        set sides {
            north {clk_core rst_core bc_* aw_* cfg_*}
            south {drain_* bank_ready}
            west {scan_en scan_in*}
            east {scan_out*}
        }
    } else {
        set sides {
            north {wt_* act_*}
            south {res_*}
            west {clk_core clk_reg rst_* reg_* scan_*}
        }
    }
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return unknown
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set want [expected_side $level [$bterm getName]]
    set have [pin_side $bterm]
    if {$want ne $have} {
        lappend misplaced "[$bterm getName] on $have, wanted $want"
    }
}
expect {$pins > 0 && ![llength $misplaced]} "every signal pin on its edge ($pins pins) [lrange $misplaced 0 4]"

# keep-outs in front of macro pins
# A blockage must touch the edge of each macro on which its signal pins stand.
proc pin_edge {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            return west
        }
        return east
    }
    return none
}

proc has_keepout {inst side} {
    set box [$inst getBBox]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set reach [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach blockage [[ord::get_db_block] getBlockages] {
        set area [$blockage getBBox]
        if {[$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} {
            continue
        }
        if {$side eq "west" && [$area xMax] <= $edge && [$area xMax] >= $edge - $reach} {
            return 1
        }
        if {$side eq "east" && [$area xMin] >= $edge && [$area xMin] <= $edge + $reach} {
            return 1
        }
    }
    return 0
}

# At the top, a band of the row halo in front of the pins holds no row and no cell. Placement
# blockages are not used there, because the global placer counts each of them against every fence
# and diverges (GPL-0304), so the room comes from the rows cut around each macro.
proc band_in_front {inst side width} {
    set box [$inst getBBox]
    if {$side eq "west"} {
        return [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    }
    return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc band_clear {inst side width} {
    lassign [band_in_front $inst $side $width] x0 y0 x1 y1
    set block [ord::get_db_block]
    set found {}
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            lappend found "row [$row getName]"
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        if {[overlaps [$other getBBox] $x0 $y0 $x1 $y1]} {
            lappend found [$other getName]
        }
    }
    return $found
}

set halo_x [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 0}]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "gemm_tile"} {
        continue
    }
    set side [pin_edge $inst]
    if {$level eq "gemm_tile"} {
        expect {[has_keepout $inst $side]} "keep-out in front of the $side pins of [$inst getName]"
    } else {
        set found [band_clear $inst $side [expr {round($halo_x * $dbu)}]]
        expect {$halo_x >= 2.0 && ![llength $found]} \
            "no row or cell within $halo_x um of the $side pins of [$inst getName], 2 um at least [lrange $found 0 2]"
    }
}

if {$level eq "gemm_tile"} {
    expect {abs($utilisation - 53.0) <= 3.0} [format "utilisation %.1f%% within 53 +/- 3%%" $utilisation]

    # accumulators on the south edge, set 0 mirrored, set 1 in R0
    set south 0
    foreach inst $macros {
        set name [$inst getName]
        set numbers [regexp -all -inline {[0-9]+} $name]
        set box [$inst getBBox]
        switch -- [[$inst getMaster] getName] {
            fakeregfile_128x64 {
                incr south
                lassign $numbers bank set
                expect {[$box yMin] - [$core yMin] < 2 * $dbu} "$name stands on the south edge"
                expect {[$inst getOrient] eq [expr {$set == 0 ? "MY" : "R0"}]} "$name set $set in [$inst getOrient]"
            }
            fakeram_256x64 {
                lassign $numbers buffer
                expect {[$core yMax] - [$box yMax] < 2 * $dbu} "$name stands on the north edge"
                if {$buffer == 0} {
                    expect {[$box xMin] - [$core xMin] < 2 * $dbu && [$inst getOrient] eq "MY"} "$name in the north-west corner, MY"
                } else {
                    expect {[$core xMax] - [$box xMax] < 2 * $dbu && [$inst getOrient] eq "R0"} "$name in the north-east corner, R0"
                }
            }
        }
    }
    expect {$south == 4 && [llength $macros] == 6} "four accumulator and two activation macros ([llength $macros] found)"
} else {
    # tiles in one row, T0 at the west, 4 um apart, 12 um corridors
    set tiles {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "gemm_tile"} {
            # odb keeps the bus brackets escaped (gen_tile\[0\].u_tile)
            if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
                error "check_floorplan: no tile index in [$inst getName]"
            }
            lappend tiles [list $index $inst]
        }
    }
    expect {[llength $tiles] == 8} "eight tiles ([llength $tiles] found)"
    set tiles [lsort -integer -index 0 $tiles]
    set previous {}
    foreach entry $tiles {
        lassign $entry index inst
        set box [$inst getBBox]
        expect {[$inst getOrient] eq "R0"} "tile $index in R0"
        expect {[um [expr {[$die yMax] - [$box yMax]}]] <= 12.0 && [um [expr {[$box yMin] - [$die yMin]}]] <= 12.0} \
            [format "tile %d corridors %.2f um north, %.2f um south, 12 um at most" $index \
                [um [expr {[$die yMax] - [$box yMax]}]] [um [expr {[$box yMin] - [$die yMin]}]]]
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [$previous xMax]}]]
            expect {abs($gap - 4.0) < 0.1} [format "gap of %.2f um west of tile %d" $gap $index]
        }
        set previous $box
    }
    set west [um [expr {[[[lindex $tiles 0 1] getBBox] xMin] - [$die xMin]}]]
    expect {$west <= 50.0} [format "top region %.1f um wide at the west end" $west]

    # weight fifo macros in the north of the top region
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            set box [$inst getBBox]
            expect {[$box xMax] <= [[[lindex $tiles 0 1] getBBox] xMin] && [$box yMin] >= ([$die yMin] + [$die yMax]) / 2} \
                "[$inst getName] in the north part of the top region"
        }
    }
}

puts "check_floorplan: $level, [expr {$checked - [llength $failures]}] passed, [llength $failures] failed"
if {[llength $failures]} {
    exit 1
}
