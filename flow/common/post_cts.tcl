# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Inputs named in REPAIR_FREE_PORTS lose their case analysis here and in the later stages, which
# read the SDC written after this hook. Scan shift paths then get hold repair in the same pass.
if {[info exists ::env(REPAIR_FREE_PORTS)] && $::env(REPAIR_FREE_PORTS) ne ""} {
    unset_case_analysis [get_ports $::env(REPAIR_FREE_PORTS)]
}

repair_timing_helper
detailed_placement
