set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by role
# The instance path carries the bank and set (accumulators) or the buffer (activations) as its numbers.
set accumulators {}
set activations {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    switch -- $master {
        fakeregfile_128x64 {
            if {[llength $numbers] != 2} {
                error "floorplan: no bank and set in [$inst getName]"
            }
            lappend accumulators [list {*}$numbers $inst]
        }
        fakeram_256x64 {
            if {[llength $numbers] != 1} {
                error "floorplan: no buffer number in [$inst getName]"
            }
            lappend activations [list {*}$numbers $inst]
        }
    }
}
if {[llength $accumulators] != 4 || [llength $activations] != 2} {
    error "floorplan: expected 4 accumulator and 2 activation macros, found [llength $accumulators] and [llength $activations]"
}
set accumulators [lsort -integer -index 0 [lsort -integer -index 1 $accumulators]]
set activations [lsort -integer -index 0 $activations]

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# place_macro moves the pins onto their tracks, which can push a macro past the core edge by less
# than a track pitch, so the macro then steps back inside by one pitch of its pin layer.
proc put_macro {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            break
        }
    }
    set pin [lindex [$mterm getMPins] 0]
    set pitch [[[lindex [$pin getGeometry] 0] getTechLayer] getPitch]
    lassign [$inst getLocation] origin_x origin_y
    if {[$box xMax] > [$core xMax]} {
        set origin_x [expr {$origin_x - $pitch}]
    }
    if {[$box yMax] > [$core yMax]} {
        set origin_y [expr {$origin_y - $pitch}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus LOCKED
}

# accumulators along the south edge
# Each lane pair sits between its set-0 macro (mirrored, pins east) and its set-1 macro (pins west),
# and the two inner macros stand back to back at the middle of the tile.
lassign [macro_size [lindex $accumulators 0 2]] bank_width bank_height
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set middle [expr {round(($core_left + $core_right) / 2.0 / $site_width) * $site_width}]
set bank_x [list $core_left [expr {$middle - $bank_width}] $middle [expr {$core_right - $bank_width}]]
foreach entry $accumulators x $bank_x {
    lassign $entry bank set inst
    put_macro $inst $x $core_bottom [expr {$set == 0 ? "MY" : "R0"}]
}

# activation buffers in the north corners, pins facing the loader between them
lassign [macro_size [lindex $activations 0 1]] buffer_width buffer_height
set buffer_y [expr {$core_top - $buffer_height}]
put_macro [lindex $activations 0 1] $core_left $buffer_y MY
put_macro [lindex $activations 1 1] [expr {$core_right - $buffer_width}] $buffer_y R0

# room for hold buffers in front of the pins
# A band in front of each pin edge is kept out of global placement (a soft blockage), so the
# legaliser can still fill it later. At half density it holds five hold buffers for every input pin.
set hold_buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)
foreach entry [concat $accumulators $activations] {
    set inst [lindex $entry end]
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    set band [expr {5.0 * $inputs * $buffer_area / (($top - $bottom) * 0.5)}]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$right + $halo}] $bottom [expr {$right + $halo + $band}] $top]
    } else {
        set region [list [expr {$left - $halo - $band}] $bottom [expr {$left - $halo}] $top]
    }
    create_blockage -region $region -soft
    puts [format "floorplan: %s %s at (%.3f %.3f), %d inputs, hold band %.2f um" \
        [$inst getName] [$inst getOrient] $left $bottom $inputs $band]
}
