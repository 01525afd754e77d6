source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file dirname [info script]]/pre_route.tcl

# congestion estimate before the tree, so the route may end congested
set ::global_route_congestion_report $::env(REPORTS_DIR)/corridor_congestion.rpt
global_route -congestion_report_file $::global_route_congestion_report -allow_congestion -verbose
source [file dirname [info script]]/corridor_report.tcl
