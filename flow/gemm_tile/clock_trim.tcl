# gate tree level
# The tree builder gives the six clock gates a small tree of their own, a root and a level of two
# buffers within 25 um of it, and then delays the free registers' trunk to match. Here the root
# drives the gates itself and every register trunk loses one single-load link, which keeps the
# balance. The first link stays, since the port's driver would otherwise see the whole trunk wire.
set block [ord::get_db_block]

proc clock_trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_trim_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_trim_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match CLKBUF* $master]}]
}

proc clock_trim_bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [clock_trim_loads $output] {
        $iterm disconnect
        $iterm connect $input
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $name
}

set port_net [[$block findBTerm clk_core] getNet]

# buffers from the port down to each gate
set level_one {}
set gate_root ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [clock_trim_driver $net]] ne ""} {
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne $port_net || [llength $chain] < 2} {
        error "clock_trim: [$inst getName] is not fed from clk_core through a tree"
    }
    if {$gate_root ne "" && [lindex $chain 0] ne $gate_root} {
        error "clock_trim: the gates have more than one root"
    }
    set gate_root [lindex $chain 0]
    set first [lindex $chain 1]
    if {[llength [clock_trim_loads [[$first findITerm Y] getNet]]] > 1 && $first ni $level_one} {
        lappend level_one $first
    }
}

set removed {}
foreach inst $level_one {
    lappend removed [clock_trim_bypass $inst]
}

# gates beside the root
# The root net reaches the farthest gate (bank 0) over about 70 um, which put 47 ps of slew on its
# clock pin at TT in the placement estimate. Each gate fed straight from the root goes in the root's
# row instead, so the long wire is driven by the gate and carries one load. The repair's detailed
# placement legalises them.
lassign [$gate_root getLocation] root_x root_y
set offset 0
foreach iterm [clock_trim_loads [[$gate_root findITerm Y] getNet]] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr offset [[$inst getMaster] getWidth]
    $inst setLocation [expr {$root_x - $offset}] $root_y
}

# register trunks
if {[llength $level_one]} {
    foreach iterm [clock_trim_loads $port_net] {
        set inst [$iterm getInst]
        if {$inst eq $gate_root || ![clock_trim_is_buffer $inst]} {
            continue
        }
        set trunk [$inst getName]
        set links {}
        while {1} {
            set loads [clock_trim_loads [[$inst findITerm Y] getNet]]
            if {[llength $loads] != 1 || ![clock_trim_is_buffer [[lindex $loads 0] getInst]]} {
                break
            }
            lappend links $inst
            set inst [[lindex $loads 0] getInst]
        }
        if {[llength $links] < 2} {
            utl::warn FLW 485 "clock_trim: the trunk from $trunk has no link to spare"
            continue
        }
        lappend removed [clock_trim_bypass [lindex $links 1]]
    }
}
utl::info FLW 484 "clock_trim: [llength $removed] tree buffers removed ([join $removed {, }])"
