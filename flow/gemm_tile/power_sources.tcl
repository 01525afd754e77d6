# feed points for sign-off's drop analysis
# The top's M7 straps cross the tile's M6 supply pins every 10.8 um, with VDD centred at 2.272 um and VSS at 7.672 um
# from its grid origin, so each M6 strap gets a point at every crossing.
read_db $::env(POWER_SOURCES_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pitch 10.8
set offsets {VDD 2.272 VSS 7.672}

set file [open $::env(POWER_SOURCES_FILE) w]
foreach {name offset} $offsets {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
                continue
            }
            set left [expr {[$box xMin] / $dbu}]
            set right [expr {[$box xMax] / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            for {set x $offset} {$x <= $right} {set x [expr {$x + $pitch}]} {
                if {$x >= $left} {
                    lappend points [format {["M6", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    puts $file "sources.$name = \["
    foreach {a b c d} $points {
        puts $file "    [join [lsearch -all -inline -not [list $a $b $c $d] {}] {, }],"
    }
    puts $file "\]"
}
close $file
