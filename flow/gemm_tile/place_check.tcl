set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints
if {![check_setup -verbose]} {
    lappend failures "check_setup reports unconstrained or unclocked objects"
}
report_checks -unconstrained -format end -group_path_count 20

# SDC names
# Every pattern of every object query in the SDC must match something, one pattern at a time.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::place_check_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        if {"-quiet" ni $args} {
            foreach pattern [lindex $args end] {
                if {![llength [::place_check_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                    lappend ::place_check_unmatched "COMMAND $pattern"
                }
            }
        }
        return [::place_check_COMMAND {*}$args]
    }]
}
set ::place_check_unmatched {}
source $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::place_check_$command ::$command
}
foreach name $::place_check_unmatched {
    lappend failures "SDC query matches nothing: $name"
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }

    # on track: the centre of every signal pin lies on a track of its layer
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set tracks [$block findTrackGrid $layer]
        set pin [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set lines [$tracks getGridY]
        } else {
            set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set lines [$tracks getGridX]
        }
        if {$centre ni $lines} {
            incr off_track
        }
    }
    if {$off_track} {
        lappend failures "macro $name has $off_track signal pins off their tracks"
    }
}

# supplies
# Cells added since the grid was built (port buffers, timing-driven resizing) join their supplies here.
# The cells are not yet legal, so the grid is checked without them.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins on no net"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
            lappend failures "supply [$net getName]: $message"
        }
    }
}

set report [open $::env(REPORTS_DIR)/3_3_place_check.rpt w]
puts $report "macros [llength $macros], supply pins on no net $unconnected"
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
    foreach failure $failures {
        puts "place_check: $failure"
    }
    error "place_check: [llength $failures] failures, see 3_3_place_check.rpt"
}
puts "place_check: constraints, macros and supplies are clean"
