source [file dirname [info script]]/clock_rebalance.tcl
source [file dirname [info script]]/corridor_report.tcl
