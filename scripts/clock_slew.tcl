# Transition at every pin of the clock network against the long-life grade's clock limit
# (40 ps on clock nets, architecture, Constraints and derates). The sign-off command's electrical check
# passes the tile while its clock buffers' inputs are over the SDC's clock-path limit, so this check
# stands in for that part of it. It reads sign-off's own netlist and extraction of a level, one mode
# and one corner a session, and the SDC of that mode as sign-off reads it.
#
# usage: sta -no_splash -exit scripts/clock_slew.tcl with LEVEL (gemm_tile or shingle_gemm), MODE (func or
# shift), CORNER (SS, TT or FF), NETLIST, SPEF, LIMIT_PS and REPORT in the environment, and at the top
# TILE_LIBERTY (the tile's view of the corner), from the project's root

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set limit_ps $::env(LIMIT_PS)
set report $::env(REPORT)

proc give_up {text} {
    global level mode corner
    puts "clock_slew: $level $mode $corner FAILED, $text"
    exit 1
}

foreach name {NETLIST SPEF} {
    if {![file exists $::env($name)]} {
        give_up "$::env($name) does not exist (sign-off's full run of the level writes its netlist and parasitics)"
    }
}
if {![string is double -strict $limit_ps] || $limit_ps <= 0} {
    give_up "LIMIT_PS '$limit_ps' is not a positive number"
}

# libraries of the corner, the releases that sign-off reads
# The clock gates' clock arcs carry a condition on ENA and SE, under which OpenSTA passes no edge once
# scan_en is held by case analysis. As sign-off does, a copy without it is read, made here at run time.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_slew.[pid]]
file mkdir $scratch
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
        set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            give_up "no single $group library of $vt at $corner (release $release) in $kit"
        }
        set library [lindex $found 0]
        if {$group eq "SEQ"} {
            set channel [open $library]
            set text [read $channel]
            close $channel
            set conditions [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
            if {$conditions == 0} {
                give_up "$library holds no clock gate condition to take out"
            }
            set library [file join $scratch [file tail $library]]
            set channel [open $library w]
            puts -nonewline $channel $text
            close $channel
        }
        read_liberty $library
    }
}
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeregfile_128x64.lib
if {$level eq "shingle_gemm"} {
    if {![info exists ::env(TILE_LIBERTY)] || ![file exists $::env(TILE_LIBERTY)]} {
        give_up "the top needs the tile's view of $corner in TILE_LIBERTY"
    }
    read_liberty $::env(TILE_LIBERTY)
}

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    give_up "the time unit is [sta::unit_scale time] s, not 1 ps"
}

read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast TT typical} $corner]
set ::clock_tree_built 1
source constraints/$level.$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# every pin on the clock network and every clock source port, with its worst transition, rise or fall
set network {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {$source ni $network} {
            lappend network $source
        }
    }
}
foreach pin [get_pins *] {
    if {[sta::is_clock $pin] && $pin ni $network} {
        lappend network $pin
    }
}
file delete -force $scratch
set clock_pins [all_registers -clock_pins]
if {[llength $network] == 0 || [llength $clock_pins] == 0} {
    give_up "no clock network found ([llength $network] pins, [llength $clock_pins] register clock pins)"
}
foreach pin $clock_pins {
    if {![sta::is_clock $pin]} {
        give_up "the register clock pin [get_full_name $pin] is not on the clock network as traced"
    }
}

set over {}
set worst_ps 0.0
set worst_name ""
set unread 0
foreach pin $network {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        incr unread
        continue
    }
    # get_property gives the transition in the user's time unit, which the kit's Liberty sets to 1 ps
    set slew_ps $slew
    set name [get_full_name $pin]
    if {$slew_ps > $worst_ps} {
        set worst_ps $slew_ps
        set worst_name $name
    }
    if {$slew_ps > $limit_ps} {
        lappend over [list $slew_ps $name]
    }
}
if {$unread} {
    give_up "$unread clock network pins have no transition"
}

set channel [open $report w]
puts $channel "clock network transition, $level $mode $corner, limit $limit_ps ps"
puts $channel "[llength $network] pins and ports on the clock network, [llength $clock_pins] register clock pins"
foreach item [lsort -real -decreasing -index 0 $over] {
    puts $channel [format "%8.2f ps  %s" {*}$item]
}
close $channel

set summary [format "%s %s %s: %d clock network pins, worst %.2f ps at %s" \
    $level $mode $corner [llength $network] $worst_ps $worst_name]
if {[llength $over]} {
    puts "clock_slew: $summary; FAILED, [llength $over] over $limit_ps ps"
    exit 1
}
puts "clock_slew: $summary; passed"
