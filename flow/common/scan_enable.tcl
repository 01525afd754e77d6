# scan enable tree
# The functional SDC holds scan_en at 0 and repair_design leaves a constant net alone, yet scan_en
# switches in test and drives every scan flop. Its case analysis is lifted for one repair pass,
# then the SDC is read again.
# The flow's resize step names its don't-use cells only after this hook has run, so they are named
# here: without them the repair strung the 1-drive hold buffer (HB1xp67) along the corridors, 30 um
# apart, and the scan enable reached the top's flops with up to 185 ps of slew at SS.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
repair_design_helper
read_sdc $::env(FLOW_SDC)
