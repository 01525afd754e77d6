# slow corner alone, so that the grade and the parasitics are those of sign-off's slow session
set ::env(GRADE_CORNER) slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_report.rpt

# timing
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# what the grade's derates cost
unset_timing_derate
set file [open $report a]
puts $file [format "worst setup slack without the grade's derates %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $file
read_sdc $::env(FLOW_SDC)

# utilisation and cells
report_design_area >> $report
set block [ord::get_db_block]
set cells 0
set slvt 0
set modules {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^([^./]+)[./]} $name -> module]} {
        set module "(tile level)"
    }
    dict incr modules $module
}
set file [open $report a]
puts $file [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
dict for {module count} $modules {
    puts $file [format "  %-40s %6d" $module $count]
}
close $file

# picture
set picture $::env(OBJECTS_DIR)/place_image.tcl
set file [open $picture w]
puts $file "gui::fit"
puts $file "gui::set_display_controls {Nets/*} visible false"
puts $file "save_image -resolution 0.2 $::env(REPORTS_DIR)/3_place.png"
close $file
gui::show "source $picture" false
