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

# MACRO_CLOCK_PIN_BUFFERS = 1 gives each memory clock pin a buffer of its own, halfway between the
# twin and the pin instead of at the pin. A register file's clock pins take 25 fF each, so one BUFx24
# on both reaches the grade's 40 ps on clock nets at SS. A buffer at the pin puts the whole wire from
# the twin on the trunk net, and one beside the twin puts it all in front of the 25 fF pin; halfway,
# each side has half of it.
set pin_buffers [expr {[info exists ::env(MACRO_CLOCK_PIN_BUFFERS)] && $::env(MACRO_CLOCK_PIN_BUFFERS) eq "1"}]

set attached 0
set memory_count 0
dict for {memory entries} $memories {
    incr memory_count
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
    set groups [expr {$pin_buffers ? [lmap entry $entries {list $entry}] : [list $entries]}]
    foreach group $groups {
        set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_memory_$attached"]
        set leaf [odb::dbNet_create $block "clknet_memory_$attached"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $leaf
        foreach entry $group {
            [lindex $entry 0] connect $leaf
        }
        if {$pin_buffers} {
            set target [[lindex $group 0 0] getBBox]
            lassign [$driver getLocation] x y
            $buffer setLocation [expr {($x + [$target xCenter]) / 2}] [expr {($y + [$target yCenter]) / 2}]
        } else {
            $buffer setLocation [$pin xCenter] [$pin yCenter]
        }
        $buffer setPlacementStatus PLACED
        puts [format "macro_clock_attach: %s on %s, beside %s" [$memory getName] [$leaf getName] [$best getName]]
        incr attached
    }
}
global_connect
puts "macro_clock_attach: $memory_count memories on $attached leaf buffers of their own"

# The estimator keeps its own copy of the nets and stops repair with EST-0104 after edits in odb.
estimate_parasitics -placement
