# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Inputs named in REPAIR_FREE_PORTS lose their case analysis here and in the later stages, which
# read the SDC written after this hook. Scan shift paths then get hold repair in the same pass.
if {[info exists ::env(REPAIR_FREE_PORTS)] && $::env(REPAIR_FREE_PORTS) ne ""} {
    unset_case_analysis [get_ports $::env(REPAIR_FREE_PORTS)]
}

# Inputs named in REPAIR_TIMED_INPUTS lose the functional SDC's false paths the same way. The tile's
# scan_in hops to the first flops are timed only in shift; left false here, four of them missed hold by
# up to 44 ps at sign-off in the second pass.
if {[info exists ::env(REPAIR_TIMED_INPUTS)] && $::env(REPAIR_TIMED_INPUTS) ne ""} {
    unset_path_exceptions -from [get_ports $::env(REPAIR_TIMED_INPUTS)]
}

repair_timing_helper
detailed_placement
