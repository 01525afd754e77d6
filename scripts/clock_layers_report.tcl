# usage: openroad -exit -no_splash scripts/clock_layers_report.tcl with LEVEL and ODB in the environment,
# and optionally CLOCK_LAYERS (two layer names) and PIN_ALLOWANCE (um of other layers per pin of a net)

set level $::env(LEVEL)
set odb_file $::env(ODB)
if {![file exists $odb_file]} {
    puts "clock-layers: FAILED, $odb_file does not exist"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set assigned [dict get {gemm_tile {M5 M6} shingle_gemm {M6 M7}} $level]
if {[info exists ::env(CLOCK_LAYERS)] && $::env(CLOCK_LAYERS) ne ""} {
    set assigned $::env(CLOCK_LAYERS)
}
set allowance 1.0
if {[info exists ::env(PIN_ALLOWANCE)] && $::env(PIN_ALLOWANCE) ne ""} {
    set allowance $::env(PIN_ALLOWANCE)
}

# routing layers in order
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}

# load kinds
# The tile's clock pin counts with the tree, since the tile's own tree hangs below it.
proc load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {$name eq "gemm_tile" && $pin eq "clk_core"} {
        return tree
    }
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $name]} {
        return tree
    }
    if {[string match ICG* $name] && $pin eq "CLK"} {
        return tree
    }
    return sink
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc length_of {lengths layer} {
    if {[dict exists $lengths $layer]} {
        return [dict get $lengths $layer]
    }
    return 0.0
}

# wire length by layer from the routed wire
proc layer_lengths {net} {
    global dbu
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set step [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
                dict set lengths $layer [expr {[length_of $lengths $layer] + $step}]
            }
            set previous $point
        }
    }
    return $lengths
}

# clock tree from each clock port
set roots {}
foreach port [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : {clk_core clk_reg}}] {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend roots [$bterm getNet]
    }
}
if {![llength $roots]} {
    puts "clock-layers: FAILED, no clock port found in $odb_file"
    exit 1
}

set trunks {}
set leaves 0
set visited {}
set queue $roots
while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $visited $name]} {
        continue
    }
    dict set visited $name 1
    set sinks 0
    set tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[load_kind $iterm] eq "tree"} {
            incr tree
            if {[[[$iterm getInst] getMaster] getName] ne "gemm_tile"} {
                lappend queue {*}[output_nets [$iterm getInst]]
            }
        } else {
            incr sinks
        }
    }
    if {$sinks == 0 && $tree > 0} {
        lappend trunks $net
    } else {
        incr leaves
    }
}

# lengths and verdicts
set failures {}
set unrouted {}
set totals {}
set rows {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set lengths [layer_lengths $net]
    set off 0.0
    dict for {layer length} $lengths {
        dict set totals $layer [expr {[length_of $totals $layer] + $length}]
        if {$layer ni $assigned} {
            set off [expr {$off + $length}]
        }
    }
    set allowed [expr {$allowance * $pins}]
    if {![dict size $lengths]} {
        set verdict UNROUTED
        lappend unrouted [$net getName]
    } elseif {$off > $allowed} {
        set verdict FAILED
        lappend failures [$net getName]
    } else {
        set verdict ok
    }
    lappend rows [list [$net getName] $pins $lengths $off $allowed $verdict]
}

# table, in um, with the layers that carry trunk wire or are assigned to it
set columns {}
foreach layer $layers {
    if {$layer in $assigned || [length_of $totals $layer] > 0} {
        lappend columns $layer
    }
}
puts "info    $odb_file, clock trunks on [join $assigned { and }], $allowance um of other layers allowed per pin"
puts "info    [llength $trunks] trunk nets above the leaf buffers, $leaves leaf nets not judged"
set header [format "%-48s %5s" net pins]
foreach layer $columns {
    append header [format " %8s" $layer]
}
puts [append header [format " %9s %9s  verdict" off-layer allowed]]
foreach row $rows {
    lassign $row name pins lengths off allowed verdict
    set line [format "%-48s %5d" $name $pins]
    foreach layer $columns {
        append line [format " %8.2f" [length_of $lengths $layer]]
    }
    puts [append line [format " %9.2f %9.2f  %s" $off $allowed $verdict]]
}
set line [format "%-48s %5s" total ""]
set all 0.0
set on 0.0
foreach layer $columns {
    set length [length_of $totals $layer]
    append line [format " %8.2f" $length]
    set all [expr {$all + $length}]
    if {$layer in $assigned} {
        set on [expr {$on + $length}]
    }
}
puts $line

set share [expr {$all > 0 ? 100.0 * $on / $all : 0.0}]
if {![llength $trunks] || [llength $failures] || [llength $unrouted]} {
    puts [format "clock-layers: FAILED, %s: %d of %d trunk nets off %s beyond the allowance, %d unrouted, %.1f%% of trunk wire on %s" \
        $level [llength $failures] [llength $trunks] [join $assigned /] [llength $unrouted] $share [join $assigned /]]
    exit 1
}
puts [format "clock-layers: passed, %s: %d trunk nets within the allowance, %.1f%% of trunk wire on %s" \
    $level [llength $trunks] $share [join $assigned /]]
