# M4 enclosures of the memory supply vias
# The rule deck's M4.W.3 bars an M4 shape whose vertical width is an even multiple of the minimum
# width (48, 96, ... nm). The memories' supply pins are M4 bars 96 nm tall, and pdngen draws the M4
# of each V4 via over the whole crossing of a bar and an M5 strap, so every such via brings a 96 nm
# M4 shape into the GDS, where the memories themselves are empty. Each via whose M4 is an even
# multiple tall is replaced here by a twin whose M4 is the largest odd multiple that keeps the
# deck's V4 enclosure (V4.M4.EN.1, 11 nm on two opposite sides), centred on the cuts and inside the
# old shape, so the via stays within the pin. Runs after pdngen (POST_PDN_TCL).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
if {$m4 eq "NULL" || $v4 eq "NULL"} {
    error "via_enclosure: the technology has no M4 or V4"
}
set unit [expr {round(0.024 * $dbu)}]
set enclosure [expr {round(0.011 * $dbu)}]

# block vias with an M4 shape an even number of units tall
set twins {}
foreach via [$block getVias] {
    set m4_boxes {}
    set cuts {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        if {[$layer getName] eq "M4"} {
            lappend m4_boxes $box
        } elseif {[$layer getName] eq "V4"} {
            lappend cuts $box
        }
    }
    if {[llength $m4_boxes] != 1 || ![llength $cuts]} {
        continue
    }
    set old [lindex $m4_boxes 0]
    set height [expr {[$old yMax] - [$old yMin]}]
    if {$height % $unit != 0 || ($height / $unit) % 2 != 0} {
        continue
    }
    set cut_bottom [tcl::mathfunc::min {*}[lmap cut $cuts {$cut yMin}]]
    set cut_top [tcl::mathfunc::max {*}[lmap cut $cuts {$cut yMax}]]
    set need [expr {$cut_top - $cut_bottom + 2 * $enclosure}]
    set units [expr {($need + $unit - 1) / $unit}]
    if {$units % 2 == 0} {
        incr units
    }
    set new_height [expr {$units * $unit}]
    set centre [expr {($cut_top + $cut_bottom) / 2}]
    set bottom [expr {$centre - $new_height / 2}]
    set top [expr {$bottom + $new_height}]
    if {$new_height >= $height || $bottom < [$old yMin] || $top > [$old yMax]} {
        error "via_enclosure: [$via getName] has no odd-width M4 inside its [expr {$height / double($dbu)}] um shape"
    }
    set twin [odb::dbVia_create $block "[$via getName]_m4odd"]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            error "via_enclosure: [$via getName] has a box without a layer"
        }
        if {[$layer getName] eq "M4"} {
            odb::dbBox_create $twin $layer [$box xMin] $bottom [$box xMax] $top
        } else {
            odb::dbBox_create $twin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    dict set twins [$via getName] $twin
    utl::info FLW 480 [format "via_enclosure: %s M4 %.3f um tall, twin %.3f um" [$via getName] \
        [expr {$height / double($dbu)}] [expr {$new_height / double($dbu)}]]
}

# every placement of those vias in the supply wiring takes the twin
set replaced 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        set old_boxes {}
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || ![dict exists $twins [$via getName]]} {
                continue
            }
            lappend old_boxes $box
        }
        foreach box $old_boxes {
            lassign [$box getViaXY] x y
            set shape [$box getWireShapeType]
            odb::dbSBox_create $swire [dict get $twins [[$box getBlockVia] getName]] $x $y $shape
            odb::dbSBox_destroy $box
            incr replaced
        }
    }
}
utl::info FLW 481 "via_enclosure: [dict size $twins] via kinds, $replaced vias replaced"
