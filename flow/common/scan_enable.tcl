# scan enable tree
# The functional SDC holds scan_en at 0 and repair_design leaves a constant net alone, yet scan_en
# switches in test and drives every scan flop. Its case analysis is lifted for one repair pass,
# then the SDC is read again.
# The flow's resize step names its don't-use cells only after this hook, and this repair treats
# every net, not the scan enable alone. The tile names them here (SCAN_ENABLE_DONT_USE), so that its
# tree takes no barred cell. The top builds its scan enable tree beforehand from allowed cells and
# keeps it from repair (scan_enable_tree.tcl), and does not name them: named here, the list left
# the result port's read-pointer fan-out as a chain of 50 BUFx2 (-1,542 ps at the resize step,
# against -107 ps).
# SCAN_ENABLE_DONT_USE_CELLS names a list of its own. The top names the flow's list without SDF*:
# barred, the scan flops could not be sized, and the read-pointer chain above came from that. Left
# without a list, this repair placed about 100 HB1xp67 repeaters (207 ps of slew at SS), most on the
# region's wide nets, which have fan-out trees of allowed cells since the eighth pass.
if {[info exists ::env(SCAN_ENABLE_DONT_USE_CELLS)] && $::env(SCAN_ENABLE_DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(SCAN_ENABLE_DONT_USE_CELLS)
} elseif {[info exists ::env(SCAN_ENABLE_DONT_USE)] && $::env(SCAN_ENABLE_DONT_USE)} {
    set_dont_use $::env(DONT_USE_CELLS)
}
unset_case_analysis [get_ports scan_en]
repair_design_helper
read_sdc $::env(FLOW_SDC)
