# usage: sta -no_splash -exit scripts/flat_timing.tcl with MODE (func or shift), CORNER (SS or FF), TILE_NETLIST,
# TILE_SPEF, TOP_NETLIST, TOP_SPEF, REPORT and SKEW_LIMIT (ps) in the environment, from the project's root

set mode $::env(MODE)
set corner $::env(CORNER)
set limit $::env(SKEW_LIMIT)
set report $::env(REPORT)

proc give_up {text} {
    global mode corner
    puts "flat_timing: $mode $corner FAILED, $text"
    exit 1
}

foreach name {TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF} {
    if {![file exists $::env($name)]} {
        give_up "$::env($name) does not exist, so flat timing cannot run (sign-off's full run of each level writes its netlist and parasitics)"
    }
}

# libraries of the corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach library [lsort [glob $kit/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $library
    }
}
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeregfile_128x64.lib

# both levels, flat
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design shingle_gemm
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == gemm_tile" *]
if {[llength $tiles] != 8} {
    give_up "the top holds [llength $tiles] gemm_tile instances, not 8"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast TT typical} $corner]
set ::clock_tree_built 1
source constraints/shingle_gemm.$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# setup and hold
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format full_clock > $report
report_checks -path_delay min -group_path_count 5 -format full_clock >> $report

# skew of the paths through the tile pins, with derates and CRPR
# The skew of a check is the capture clock's arrival, with the CRPR credit, minus the launch clock's arrival.
# Paths from or to a port of the top have no launching or capturing register and are left out.
set boundary {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {[$pin port_name] ne "clk_core"} {
            lappend boundary $pin
        }
    }
}
# Names hold brackets, so a clock path is cut out between the keys around it. Its latency counts from the
# clock port, whose arrival holds the edge's own time.
proc clock_latency {path} {
    set arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} $path]
    return [expr {[lindex $arrivals end] - [lindex $arrivals 1]}]
}

set worst_skew 0.0
set worst_path ""
set crossings 0
foreach delay {max min} {
    # each delay's paths kept in a file of its own, for reading the worst check afterwards
    set json $report.boundary.$delay.json
    report_checks -path_delay $delay -through $boundary -group_path_count 1000000 -endpoint_path_count 4 \
        -unique_paths_to_endpoint -format json > $json
    set channel [open $json]
    set text [read $channel]
    close $channel
    foreach check [lrange [split [string map [list {"type": "check"} "\x01"] $text] "\x01"] 1 end] {
        if {![regexp {"source_clock_path": (.*)"source_path"} $check -> source]
            || ![regexp {"target_clock_path": (.*)"data_arrival_time"} $check -> target]
            || ![regexp {"crpr": ([-0-9.e+]+)} $check -> crpr]} {
            continue
        }
        set launch [clock_latency $source]
        set capture [clock_latency $target]
        regexp {"startpoint": "([^"]*)"} $check -> from
        regexp {"endpoint": "([^"]*)"} $check -> to
        if {[llength [get_ports -quiet $from]] || [llength [get_ports -quiet $to]]} {
            continue
        }
        if {$delay eq "max"} {
            set skew [expr {($capture + abs($crpr) - $launch) * 1e12}]
        } else {
            set skew [expr {($capture - abs($crpr) - $launch) * 1e12}]
        }
        incr crossings
        if {abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
            set worst_path "$from to $to ([expr {$delay eq "max" ? "setup" : "hold"}])"
        }
    }
}
if {!$crossings} {
    give_up "no timed path crosses the tile boundary"
}

# spread of clk_core arrival over registers and macros of both levels, without derates
unset_timing_derate
set sinks [all_registers -clock clk_core -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property [$pin liberty_port] is_clock]} {
            lappend sinks $pin
        }
    }
}
set earliest {}
set latest {}
foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
    }
}
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]

set file [open $report a]
puts $file [format "worst boundary skew %.1f ps over %d checks: %s" $worst_skew $crossings $worst_path]
puts $file [format "clk_core arrival from %.1f ps (%s) to %.1f ps (%s)" {*}$earliest {*}$latest]
close $file

set verdict passed
if {$setup < 0 || $hold < 0 || abs($worst_skew) > $limit || $spread > $limit} {
    set verdict FAILED
}
puts [format "flat_timing: %s %s %s, setup %.1f ps, hold %.1f ps, boundary skew %.1f ps over %d checks, arrival spread %.1f ps over %d pins" \
    $mode $corner $verdict $setup $hold $worst_skew $crossings $spread [llength $sinks]]
puts "flat_timing: worst boundary skew on $worst_path"
puts [format "flat_timing: clk_core arrival %.1f ps at %s, %.1f ps at %s" {*}$earliest {*}$latest]
if {$verdict ne "passed"} {
    exit 1
}
