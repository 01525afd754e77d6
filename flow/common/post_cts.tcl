# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Inputs named in REPAIR_FREE_PORTS lose their case analysis here and in the later stages, which
# read the SDC written after this hook. Scan shift paths then get hold repair in the same pass.
if {[info exists ::env(REPAIR_FREE_PORTS)] && $::env(REPAIR_FREE_PORTS) ne ""} {
    unset_case_analysis [get_ports $::env(REPAIR_FREE_PORTS)]
}

# A freed scan_en takes the hold side of its shift budget (0 from the registers' mean arrival), so
# that the repair also delays the scan-enable tree where a flop's clock comes late. Its setup side
# belongs to the 10 ns shift clock and stays out of the functional repair.
if {[info exists ::env(REPAIR_FREE_PORTS)] && "scan_en" in $::env(REPAIR_FREE_PORTS)} {
    source /opt/signoff/sdc.tcl
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
}

# Inputs named in REPAIR_TIMED_INPUTS lose the functional SDC's false paths the same way. The tile's
# scan_in hops to the first flops are timed only in shift; left false here, four of them missed hold by
# up to 44 ps at sign-off in the second pass.
if {[info exists ::env(REPAIR_TIMED_INPUTS)] && $::env(REPAIR_TIMED_INPUTS) ne ""} {
    unset_path_exceptions -from [get_ports $::env(REPAIR_TIMED_INPUTS)]
}

repair_timing_helper
detailed_placement
