source [file dirname [info script]]/../common/via_enclosure.tcl
set corridor_vias_step vias
source [file dirname [info script]]/corridor_vias.tcl

# via names of the top
# pdngen names a generated via by its size, so the top and the tile can each hold a via of the same
# name and a different shape. The merged GDS then keeps one of them for both levels: the top's
# via4_5_216_32_1_1_250_58 replaced the tile's, and LVS and the cell check failed inside the tiles.
# Every via of the top's supply wiring is therefore replaced by a copy under a name of its own.
# KLayout writes only the vias that are placed, so the old names leave the GDS.
set block [ord::get_db_block]
set prefix "[$block getName]_"
set copies {}
foreach via [$block getVias] {
    if {[string match "$prefix*" [$via getName]]} {
        continue
    }
    set copy [odb::dbVia_create $block "$prefix[$via getName]"]
    if {[$via hasParams]} {
        $copy setViaParams [$via getViaParams]
        if {[$via getViaGenerateRule] ne "NULL"} {
            $copy setViaGenerateRule [$via getViaGenerateRule]
        }
    } else {
        foreach box [$via getBoxes] {
            odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    dict set copies [$via getName] $copy
}

set replaced 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        set old {}
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [dict exists $copies [[$box getBlockVia] getName]]} {
                lappend old $box
            }
        }
        foreach box $old {
            lassign [$box getViaXY] x y
            odb::dbSBox_create $swire [dict get $copies [[$box getBlockVia] getName]] $x $y [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr replaced
        }
    }
}
utl::info FLW 482 "via names: [dict size $copies] vias renamed with $prefix, $replaced placements"

# stream pins, placed again beside the grid
# The floorplan step places the pins before the grid exists, so the strap keep-outs of pins.tcl found
# no straps there: the north and south M5 pins stood within 36 nm of the M5 straps' ends, and with the
# VSS and VDD straps 2.7 um apart (a trial of commit 7044e68) the detailed route kept 13 M5 spacing
# markers at them from its fifth iteration on. With the grid built, the same spread keeps each pin two
# tracks clear of every strap.
source [file dirname [info script]]/pins.tcl
