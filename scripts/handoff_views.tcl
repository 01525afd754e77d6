# one corner a session
# With several corners loaded, every view would get the slow clock-to-output and hide hold at the chip top.
set corner $::env(HANDOFF_CORNER)
set name $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_DIR)
set scratch $::env(HANDOFF_SCRATCH)
set view [dict get {slow SS_aged typical TT fast FF} $corner]
set start [clock seconds]
file mkdir $out $scratch

set kit [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($kit) $::env(HANDOFF_MACRO_LIBS)] {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Sign-off writes its SPEF with the divider |, because flat names at the top hold slashes.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(HANDOFF_SPEF)] 1]
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /
report_parasitic_annotation

# grade derates, recorded as the SDC sets them
set ::handoff_derates {}
rename set_timing_derate grade_set_timing_derate
proc set_timing_derate {args} {
    lappend ::handoff_derates $args
    grade_set_timing_derate {*}$args
}

# The SDC has no set_driving_cell, since write_timing_model would add the clock port's driver to every arc.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc $::env(HANDOFF_SDC)
set_clock_latency -source 0 [all_clocks]
puts "handoff: $name $corner read [expr {[clock seconds] - $start}] s"

# Every view keeps the grade's derates of its corner (aging and OCV at SS, OCV at TT and FF), so a chip
# top must not derate this cell again. The tile views that feed our own top flow (flow/gemm_tile/views.tcl)
# are written without derates, because the top derates them like any other cell.
# write_timing_model ignores set_timing_derate (a late derate of 2.0 left the view unchanged), so the
# derates are folded into the delays: the session's delays go out as SDF, are scaled by the grade's
# factors, and are read back as annotations. The load slope of an output's last driver stays underated.
set factors [dict create \
    data [dict create early 1.0 late 1.0] clock [dict create early 1.0 late 1.0] \
    net [dict create early 1.0 late 1.0] master {}]
foreach call $::handoff_derates {
    set sides [expr {"-early" in $call ? "early" : ("-late" in $call ? "late" : "early late")}]
    set paths [expr {"-data" in $call ? "data" : ("-clock" in $call ? "clock" : "data clock")}]
    set words [lsearch -all -inline -not -glob $call -*]
    set value [lindex $words 0]
    set objects [lindex $words 1]
    if {"-cell_check" in $call || [llength $words] > 2} {
        error "handoff: derate $call cannot be folded into the view"
    }
    foreach side $sides {
        if {"-net_delay" in $call} {
            dict set factors net $side $value
        } elseif {[llength $objects]} {
            foreach object $objects {
                dict set factors master [$object name] $side $value
            }
        } else {
            foreach path $paths {
                dict set factors $path $side $value
            }
        }
    }
}
dict for {master sides} [dict get $factors master] {
    foreach side {early late} {
        if {![dict exists $sides $side]} {
            dict set factors master $master $side [dict get $factors data $side]
        }
    }
}

set file [open $scratch/derates.txt w]
foreach class {data clock net} {
    dict for {side value} [dict get $factors $class] {
        puts $file "$class $side $value"
    }
}
dict for {master sides} [dict get $factors master] {
    dict for {side value} $sides {
        puts $file "master $side $value $master"
    }
}
close $file
puts "handoff: derates $factors"

# clock-tree cells are those that drive the clock network
set file [open $scratch/clock_cells.txt w]
foreach pin [get_pins -hierarchical -filter "direction==output" *] {
    if {[sta::is_clock $pin]} {
        puts $file [get_full_name [get_cells -of_objects $pin]]
    }
}
close $file

set setup_derated [sta::worst_slack_cmd max]
set hold_derated [sta::worst_slack_cmd min]
write_sdf -no_timestamp -no_version -digits 4 $scratch/$name.sdf
exec python3 [file join [file dirname [info script]] handoff_derate.py] --derates $scratch/derates.txt \
    --clock-cells $scratch/clock_cells.txt $scratch/$name.sdf $scratch/${name}_derated.sdf >@ stdout
# The reader finds no pin of an instance whose flat name holds a slash (417 clock nets at the top), so
# those wires keep their underated delays. The slack comparison below bounds the error.
unset_timing_derate
read_sdf $scratch/${name}_derated.sdf
file delete $scratch/$name.sdf $scratch/${name}_derated.sdf

# the annotated session must time as the derated one did
set setup_folded [sta::worst_slack_cmd max]
set hold_folded [sta::worst_slack_cmd min]
puts [format "handoff: worst setup %.2f ps derated, %.2f ps folded; worst hold %.2f ps derated, %.2f ps folded" \
    [sta::time_sta_ui $setup_derated] [sta::time_sta_ui $setup_folded] \
    [sta::time_sta_ui $hold_derated] [sta::time_sta_ui $hold_folded]]
if {abs([sta::time_sta_ui $setup_folded] - [sta::time_sta_ui $setup_derated]) > 1.0
    || abs([sta::time_sta_ui $hold_folded] - [sta::time_sta_ui $hold_derated]) > 1.0} {
    error "handoff: the folded delays do not time as the derated ones"
}

write_timing_model -library_name ${name}_$view -cell_name $name $out/${name}_$view.lib
puts "handoff: $name $view liberty [expr {[clock seconds] - $start}] s"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    puts "handoff: $name lef [expr {[clock seconds] - $start}] s"
}
