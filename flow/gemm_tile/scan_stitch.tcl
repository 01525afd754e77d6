set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# bands by flop count
# The scan inputs stand at the north end of the west edge, so chain 0 takes the northernmost band.
set flops [lsort -integer -decreasing -index 1 $flops]
set bands {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    lappend bands [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
}

# serpentine in columns, west to east
set column_width [expr {round(5.4 * $dbu)}]
set chains {}
foreach band $bands {
    set columns {}
    foreach flop $band {
        dict lappend columns [expr {[lindex $flop 0] / $column_width}] $flop
    }
    set order {}
    set downward 1
    foreach column [lsort -integer [dict keys $columns]] {
        if {$downward} {
            set members [lsort -integer -decreasing -index 1 [dict get $columns $column]]
        } else {
            set members [lsort -integer -index 1 [dict get $columns $column]]
        }
        foreach flop $members {
            lappend order [lindex $flop 2]
        }
        set downward [expr {!$downward}]
    }
    lappend chains $order
}

# no chain ends on a synchroniser's first stage
# A first stage is taken as a flop whose D is driven straight from an input port or whose name says sync.
proc first_stage {flop} {
    if {[string match -nocase *sync* [$flop getName]]} {
        return 1
    }
    set net [[$flop findITerm D] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set stitched {}
set chain 0
foreach order $chains {
    set last [lindex $order end]
    if {[first_stage $last]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $order $index]]} {
                break
            }
        }
        if {$index < 0} {
            error "scan_stitch: chain $chain has only first stages of synchronisers"
        }
        set swap [lindex $order $index]
        lset order $index $last
        lset order end $swap
        puts "scan_stitch: chain $chain ended on [$last getName], which now stands at $index"
    }
    lappend stitched $order
    incr chain
}

# stitch
# SDFH has only QN, so every stage inverts, and each flop's SI takes the previous QN net.
set lockups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $stitched $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    # input buffer at the port, since scan_in had no load when the placement stage buffered the ports
    set first [lindex $order 0]
    regsub {^SDF[HL]x[0-9]+} [[$first getMaster] getName] BUFx4 input_master_name
    set input_buffer [odb::dbInst_create $block [$db findMaster $input_master_name] "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    [$input_buffer findITerm Y] connect $previous
    set port_box [$scan_in getBBox]
    set core [$block getCoreArea]
    set input_x [expr {max([$core xMin], min([$core xMax] - [[$input_buffer getMaster] getWidth], [$port_box xMin]))}]
    set input_y [expr {max([$core yMin], min([$core yMax] - [[$input_buffer getMaster] getHeight], [$port_box yMin]))}]
    $input_buffer setLocation $input_x $input_y
    $input_buffer setPlacementStatus PLACED

    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # the RTL ties scan_out low
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }

    # lock-up latch
    # DLL is open while its clock is low, so scan_out moves half a cycle after the last flop and the next
    # tile gets half a shift period of hold margin. It takes the last flop's own clock net and Vt.
    set last [lindex $order end]
    regsub {^SDF[HL]x[0-9]+} [[$last getMaster] getName] DLLx1 latch_master_name
    set latch_master [$db findMaster $latch_master_name]
    if {$latch_master eq "NULL"} {
        error "scan_stitch: $latch_master_name is not loaded"
    }
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    lappend lockups $latch

    # port buffer at the pin, since the port buffers of the placement stage saw only the tie cell, and
    # a repeater every 20 um on the way to it
    # The chains end up to 90 um from the scan_out pins. With the buffer beside the latch, the second
    # pass drove that wire unrepeated and reached 133 ps of slew at SS (limit 60); repair_design does not
    # come back to these nets after stitching.
    regsub {^DLLx1} $latch_master_name BUFx4 buffer_master_name
    set buffer_master [$db findMaster $buffer_master_name]
    set port_box [$scan_out getBBox]
    set to_x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$port_box xMin]))}]
    set to_y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$port_box yMin]))}]
    set length [expr {(abs($to_x - $x) + abs($to_y - $y)) / double($dbu)}]
    set count [expr {int($length / 20.0)}]
    set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $latch_net
    set stretch $latch_net
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set repeater [odb::dbInst_create $block $buffer_master "scan_out_repeater_${chain}_$index"]
        [$repeater findITerm A] connect $stretch
        set stretch [odb::dbNet_create $block "scan_out_repeater_${chain}_${index}_y"]
        [$repeater findITerm Y] connect $stretch
        $repeater setLocation [expr {round($x + $fraction * ($to_x - $x))}] [expr {round($y + $fraction * ($to_y - $y))}]
        $repeater setPlacementStatus PLACED
    }
    # The buffer at the pin drives the link to the next tile's scan_in, which runs up to 75 um along
    # the 4 um gap between the tiles, where the top places no repeater; a BUFx4 there gave 41 ps of
    # slew into 11.5 fF at SS, so the pin gets a BUFx12f.
    regsub {^DLLx1} $latch_master_name BUFx12f port_master_name
    set port_master [$db findMaster $port_master_name]
    if {$port_master eq "NULL"} {
        error "scan_stitch: $port_master_name is not loaded"
    }
    set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $stretch
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $to_x $to_y
    $buffer setPlacementStatus PLACED
    puts [format "scan_stitch: scan_out\[%d\] %.0f um from its lock-up latch, %d repeaters" $chain $length $count]
}
global_connect

# legalise with the latches
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."

# chain list for the shift simulation
set file [open [file join $::env(WORK_HOME) scan_chains.txt] w]
puts $file "# chain length inverting first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $stitched $chain]
    set length [llength $order]
    puts $file [format "%d %d %s %s %s" $chain $length [expr {$length % 2 ? "yes" : "no"}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $file ""
    puts $file "chain $chain scan_in\[$chain\]"
    foreach flop [lindex $stitched $chain] {
        puts $file [$flop getName]
    }
    puts $file "[[lindex $lockups $chain] getName] scan_out\[$chain\]"
}
close $file
puts "scan_stitch: $flop_count flops in $chain_count chains, each ending in a DLLx1 lock-up latch"
