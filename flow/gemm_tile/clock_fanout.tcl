# tree nets with many branches
# The H-tree stops splitting at 15 sinks a branch, and the memories' leaf buffers come on top. Each
# BUFx24 input takes 2.35 fF at SS, so the number of inputs on a trunk net, more than its wire, sets
# the slew at its driver and its far loads, against the grade's 40 ps on clock nets. The rule here is
# structural: a tree buffer that drives more than CLOCK_TREE_MAX_FANOUT inputs (buffers and the tree
# builder's dummy loads) gets a copy beside it, fed from the same net, and the loads are halved across
# the longer side of their spread. Each half then has half the wire and half the load, and the copy
# adds no stage, so the branch keeps its insertion delay. A copy lands on its driver's net beside the
# driver it copies, so that net gains a pin but little wire; the split repeats until no net is over
# the limit. The copies are legalised with the rest of the tree by the detailed placement that follows
# the repair.
set block [ord::get_db_block]
set limit $::env(CLOCK_TREE_MAX_FANOUT)

proc clock_fanout_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match CLKBUF* $master]}]
}

# The tree builder's dummy loads (CKINVDC cells with no output) slow a branch for balance. They count
# as loads and are spread over both halves like the buffers.
proc clock_fanout_is_dummy {inst} {
    if {![string match CKINV* [[$inst getMaster] getName]]} {
        return 0
    }
    set output [$inst findITerm Y]
    return [expr {$output eq "NULL" || [$output getNet] eq "NULL"}]
}

proc clock_fanout_overloaded {block limit} {
    set splits {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                if {[clock_fanout_is_buffer [$iterm getInst]] || [clock_fanout_is_dummy [$iterm getInst]]} {
                    lappend loads $iterm
                } else {
                    incr others
                }
            }
        }
        if {$driver eq "" || ![clock_fanout_is_buffer [$driver getInst]] || $others || [llength $loads] <= $limit} {
            continue
        }
        lappend splits [list $net $driver $loads]
    }
    return $splits
}

set index 0
set round 0
while {[llength [set splits [clock_fanout_overloaded $block $limit]]]} {
    incr round
    if {$round > 8} {
        error "clock_fanout: [llength $splits] tree nets still over $limit buffers after 8 rounds"
    }
    foreach split $splits {
        lassign $split net driver loads
        set driver_inst [$driver getInst]
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 0 : 1}]
        set ranked {}
        foreach iterm $loads {
            lappend ranked [list [lindex [[$iterm getInst] getLocation] $axis] [[$iterm getInst] getName] $iterm]
        }
        set ranked [lsort -integer -index 0 [lsort -index 1 $ranked]]
        set moved [lrange $ranked [expr {[llength $ranked] / 2}] end]

        set name "clkbuf_split_$index"
        set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
        set copy_net [odb::dbNet_create $block "${name}_y"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        [$copy findITerm VDD] connect [$block findNet VDD]
        [$copy findITerm VSS] connect [$block findNet VSS]
        foreach item $moved {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [$driver_inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        utl::info FLW 482 [format "clock_fanout: round %d, %s drove %d buffers and dummy loads, %d of them to %s (split across %s)" \
            $round [$net getName] [llength $loads] [llength $moved] $name [expr {$axis ? "y" : "x"}]]
        incr index
    }
}
utl::info FLW 483 "clock_fanout: $index tree nets over $limit buffers and dummy loads split in $round rounds"

# clock gates that drive copies
# A gate's root buffer is copied like any other once its net is over the limit, and the copies land
# on the gate's output beside it. An ICGx4 puts out 34 ps at SS into 11.5 fF, near the grade's 40 ps
# once the wire is added. Such a gate takes CLOCK_GATE_STRONG_CELL (ICGx8DC: 18 ps into the same load,
# at 5.9 fF of clock input against 2.2 on the gate root's net).
if {[info exists ::env(CLOCK_GATE_STRONG_CELL)] && $::env(CLOCK_GATE_STRONG_CELL) ne ""} {
    set strong [[ord::get_db] findMaster $::env(CLOCK_GATE_STRONG_CELL)]
    if {$strong eq "NULL"} {
        error "clock_fanout: $::env(CLOCK_GATE_STRONG_CELL) is not loaded"
    }
    set upsized {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set loads 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 1} {
            $inst swapMaster $strong
            lappend upsized [$inst getName]
        }
    }
    utl::info FLW 509 "clock_fanout: [llength $upsized] clock gates with more than one load now $::env(CLOCK_GATE_STRONG_CELL) ([join $upsized {, }])"
}

# the repair that follows reads placement parasitics of the new nets
estimate_parasitics -placement
