# tree nets with many branches
# The H-tree stops splitting at 15 sinks a branch, and the memories' leaf twins come on top, so a
# level-3 buffer of the register tree drove sixteen leaf buffers over 99 um of M5 and M6. Its far
# inputs reached 67 ps of slew at SS in sign-off against 60, while the tree step's own estimate read
# 37 ps, so the step cannot judge this by slew. The rule here is structural: a tree buffer that
# drives more than CLOCK_TREE_MAX_FANOUT buffers gets a copy beside it, fed from the same net, and
# the loads are halved across the longer side of their spread. Each half then has half the wire and
# half the load, and the copy adds no stage, so the branch keeps its insertion delay. The copies are
# legalised with the rest of the tree by the detailed placement that follows the repair.
set block [ord::get_db_block]
set limit $::env(CLOCK_TREE_MAX_FANOUT)

proc clock_fanout_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match CLKBUF* $master]}]
}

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
            if {[clock_fanout_is_buffer [$iterm getInst]]} {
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

set index 0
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
    utl::info FLW 482 [format "clock_fanout: %s drove %d buffers, %d of them to %s (split across %s)" \
        [$net getName] [llength $loads] [llength $moved] $name [expr {$axis ? "y" : "x"}]]
    incr index
}
utl::info FLW 483 "clock_fanout: $index tree nets over $limit buffers split"

# the repair that follows reads placement parasitics of the new nets
estimate_parasitics -placement
