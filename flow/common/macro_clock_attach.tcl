# memory clock pins onto the register tree
# Each memory gets a leaf buffer of its own, a twin of the nearest register leaf buffer below its old
# net and fed from the same net, so the memory sees about the insertion delay of the flops around it.
# Hung straight on a register leaf, a memory took that leaf to 0.12 ns of clock slew.
proc macro_clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                incr registers
            } elseif {[string match BUF* [$master getName]] || [string match CLKBUF* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$registers} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc macro_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getBBox]
        }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getBBox]
    }
    return ""
}

set block [ord::get_db_block]
set memories {}
foreach entry $::macro_clock_pins {
    lassign $entry iterm net
    dict lappend memories [$iterm getInst] $entry
}

set attached 0
dict for {memory entries} $memories {
    lassign [lindex $entries 0] iterm net
    set leaves [macro_clock_leaves $net]
    if {![llength $leaves]} {
        error "macro_clock_attach: no register leaf below [$net getName] for [$memory getName]"
    }
    set pin [$iterm getBBox]
    set best ""
    foreach leaf $leaves {
        set box [macro_clock_driver $leaf]
        if {$box eq ""} {
            continue
        }
        set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    set driver ""
    foreach other [$best getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq ""} {
        error "macro_clock_attach: [$best getName] has no buffer as driver"
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_memory_$attached"]
    set leaf [odb::dbNet_create $block "clknet_memory_$attached"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach entry $entries {
        [lindex $entry 0] connect $leaf
    }
    $buffer setLocation [$pin xCenter] [$pin yCenter]
    $buffer setPlacementStatus PLACED
    puts [format "macro_clock_attach: %s on %s, beside %s" [$memory getName] [$leaf getName] [$best getName]]
    incr attached
}
global_connect
puts "macro_clock_attach: $attached memories on leaf buffers of their own"

# The estimator keeps its own copy of the nets and stops repair with EST-0104 after edits in odb.
estimate_parasitics -placement
