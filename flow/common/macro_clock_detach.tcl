# memory clock pins off the tree
# The tree builder would give the memories a macro tree of their own, clocked well apart from the
# registers, so their clock pins leave the net here and macro_clock_attach.tcl hangs them on a leaf
# of the register tree after clock_tree_synthesis.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set clocks_registers 0
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getName] eq "CLK"} {
                set clocks_registers 1
                break
            }
        }
        if {!$clocks_registers} {
            continue
        }
        lappend ::macro_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "macro_clock_detach: [llength $::macro_clock_pins] memory clock pins taken off the tree"
