# corner role
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set grade_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
    switch -glob -nocase -- $::env(SIGNOFF_CORNER) {
        SS* - WC* - *slow* { set grade_role slow }
        FF* - BC* - *fast* { set grade_role fast }
        TT* - TC* - *typ*  { set grade_role typical }
        default { error "grade: no role known for corner $::env(SIGNOFF_CORNER)" }
    }
} elseif {[info exists ::env(GRADE_CORNER)] && $::env(GRADE_CORNER) ne ""} {
    set grade_role $::env(GRADE_CORNER)
} else {
    error "grade: corner unknown, set SIGNOFF_ROLE, SIGNOFF_CORNER or GRADE_CORNER"
}

# derates
switch -- $grade_role {
    slow {
        set grade_data_late 1.10
        set grade_clock_late 1.13
        set grade_memory_late 1.15
    }
    fast - typical {
        set grade_data_late 1.05
        set grade_clock_late 1.05
        set grade_memory_late 1.10
    }
    default { error "grade: unknown role $grade_role" }
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -data -cell_delay $grade_data_late
set_timing_derate -late -clock -cell_delay $grade_clock_late
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at typical only, so they carry a wider window than the cells.
set grade_memories [get_lib_cells -quiet -filter "is_memory==1" */*]
if {[llength $grade_memories]} {
    set_timing_derate -early -cell_delay 0.90 $grade_memories
    set_timing_derate -late -cell_delay $grade_memory_late $grade_memories
}

# kit transition limit
proc grade_kit_slew_limit {} {
    global grade_kit_slew
    set limit {}
    foreach library [get_libs -quiet *] {
        set file [get_property $library filename]
        if {![info exists grade_kit_slew($file)]} {
            set channel [open $file]
            if {[string match *.gz $file]} {
                zlib push gunzip $channel
            }
            set text [read $channel]
            close $channel
            # Liberty's default time unit is 1 ns
            set scale 1e-9
            if {[regexp {time_unit\s*:\s*"?([0-9]+)(ps|ns|us)"?} $text -> count unit]} {
                set scale [expr {$count * [dict get {ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
            }
            set found {}
            foreach {-> value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text] {
                lappend found [expr {$value * $scale}]
            }
            set grade_kit_slew($file) [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}]
        }
        if {$grade_kit_slew($file) ne ""} {
            lappend limit $grade_kit_slew($file)
        }
    }
    if {![llength $limit]} {
        error "grade: no Liberty transition limit found in the loaded libraries"
    }
    return [tcl::mathfunc::min {*}$limit]
}

set grade_kit_limit [grade_kit_slew_limit]
set grade_data_slew [sta::time_sta_ui [expr {min(60e-12, $grade_kit_limit)}]]
set grade_clock_slew [sta::time_sta_ui [expr {min(40e-12, $grade_kit_limit)}]]

set_max_transition $grade_data_slew [current_design]
set_max_transition -data_path $grade_data_slew [all_clocks]
set_max_transition -clock_path $grade_clock_slew [all_clocks]
