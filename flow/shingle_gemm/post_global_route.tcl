source [file dirname [info script]]/clock_rebalance.tcl
source [file dirname [info script]]/corridor_report.tcl
# last, so that no later global route undoes it: the trunk nets' guides moved onto M6-M7 and
# widened by a gcell (runs/clock_layers_cause.rst)
source [file dirname [info script]]/../common/clock_trunk_layers.tcl
