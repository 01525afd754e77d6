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
# derates are folded into the delays: each arc's early and late delay is scaled by the grade's factor
# of its class and set as an annotation, once the derates are taken off. The load slope of an output's
# last driver stays underated.
# An SDF round trip did not serve: its plain entries carry one delay for each output edge, so a
# non-unate arc (XOR2x2, B rising or falling to Y rising: 29.38 and 27.71 ps at FF) lost its
# slower input edge, and the reader matched none of the kit's conditions as the writer spells them;
# at FF an endpoint of the tile timed 11 ps apart in the two sessions while the worst slacks agreed.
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

puts "handoff: derates $factors"

# clock-tree cells are those that drive the clock network
set clock_cells [dict create]
foreach pin [get_pins -hierarchical -filter "direction==output" *] {
    if {[sta::is_clock $pin]} {
        dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# endpoints of the worst paths, to compare the two sessions endpoint by endpoint
# An endpoint can stand in several path groups (a register of the register block is reached from both
# clocks), so each is compared by its worst slack over the paths of all its groups.
proc endpoint_slack {pin delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "handoff: [get_full_name $pin] has no $delay path"
    }
    return $worst
}
proc endpoint_slacks {delay} {
    # the pins first: each later search frees the paths of the one before
    set pins [lmap path [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1] {$path pin}]
    set slacks [dict create]
    foreach pin $pins {
        dict set slacks [get_full_name $pin] [list [endpoint_slack $pin $delay] $pin]
    }
    return $slacks
}
set setup_derated [sta::worst_slack_cmd max]
set hold_derated [sta::worst_slack_cmd min]
set endpoints_derated [dict create max [endpoint_slacks max] min [endpoint_slacks min]]
# The arcs' own delays carry no derate, which the path search applies; each is read and set again
# scaled, arc by arc, for the edges of every cell and every wire. Checks stay with the Liberty, since
# the grade derates no check.
unset_timing_derate
set scene [sta::cmd_scene]
set check_roles {setup hold recovery removal width period skew nochange "non-seq setup" "non-seq hold"}
set counts [dict create net 0 data 0 clock 0 master 0]
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[dict exists $factors master $master]} {
        set kind master
        set sides [dict get $factors master $master]
    } elseif {[dict exists $clock_cells [get_full_name $inst]]} {
        set kind clock
        set sides [dict get $factors clock]
    } else {
        set kind data
        set sides [dict get $factors data]
    }
    foreach edge [sta::instance_edges $inst] {
        if {[$edge role] in $check_roles} {
            continue
        }
        foreach arc [$edge timing_arcs] {
            foreach {min_max side} {min early max late} {
                sta::set_arc_delay $edge $arc $scene $min_max \
                    [expr {[$edge arc_delay $arc $scene $min_max] * [dict get $sides $side]}]
            }
            dict incr counts $kind
        }
    }
}
set net_sides [dict get $factors net]
set port_pins {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    lappend port_pins [$iterator next]
}
$iterator finish
foreach pin [concat [get_pins -hierarchical *] $port_pins] {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "wire"} {
                continue
            }
            foreach arc [$edge timing_arcs] {
                foreach {min_max side} {min early max late} {
                    sta::set_arc_delay $edge $arc $scene $min_max \
                        [expr {[$edge arc_delay $arc $scene $min_max] * [dict get $net_sides $side]}]
                }
                dict incr counts net
            }
        }
        $edges finish
    }
}
puts "handoff: arcs scaled: $counts"
foreach kind {net data clock} {
    if {![dict get $counts $kind]} {
        error "handoff: no $kind arc was found to scale"
    }
}

# the annotated session must time as the derated one did
set setup_folded [sta::worst_slack_cmd max]
set hold_folded [sta::worst_slack_cmd min]
# The same endpoints must time within the bound in both sessions.
set compared 0
set worst_gap 0.0
set worst_endpoint ""
foreach delay {max min} {
    dict for {endpoint item} [dict get $endpoints_derated $delay] {
        lassign $item slack pin
        set gap [expr {abs([endpoint_slack $pin $delay] - $slack)}]
        if {$gap > $worst_gap} {
            set worst_gap $gap
            set worst_endpoint "$endpoint ($delay)"
        }
        incr compared
    }
}
puts [format "handoff: %d endpoints compared, greatest difference %.2f ps at %s" $compared $worst_gap $worst_endpoint]
if {$compared < 2 || $worst_gap > 1.0} {
    error "handoff: the folded delays do not time as the derated ones endpoint by endpoint"
}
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
