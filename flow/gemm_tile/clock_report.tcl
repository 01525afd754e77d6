# slow corner alone, as sign-off reads it
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. common clock_layers.tcl]
if {[string match *6_final* $::env(CLOCK_REPORT_ODB)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(CLOCK_REPORT_ODB)]]_clock.rpt

# latency at the register clock pins, by the net that feeds each branch
set groups {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        continue
    }
    dict lappend groups [string range $master 0 2] $arrival
    lappend all $arrival
}
foreach pin [get_pins -hierarchical */macro/*clk*] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
        dict lappend groups memory $arrival
    }
}
set file [open $report w]
proc summary {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [format "%5d pins, min %.1f max %.1f mean %.1f ps" [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}
puts $file "clock arrival at the slow corner (late, rising)"
puts $file "  all registers [summary $all]"
dict for {group values} $groups {
    puts $file "  $group [summary $values]"
}
close $file
report_clock_skew >> $report
report_check_types -max_slew -violators >> $report
