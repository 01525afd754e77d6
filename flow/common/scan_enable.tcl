# scan enable tree
# The functional SDC holds scan_en at 0 and repair_design leaves a constant net alone, yet scan_en
# switches in test and drives every scan flop. Its case analysis is lifted for one repair pass,
# then the SDC is read again.
unset_case_analysis [get_ports scan_en]
repair_design_helper
read_sdc $::env(FLOW_SDC)
