set common [file normalize [file join [file dirname [info script]] .. common]]
source [file join $common clock_layers.tcl]
source [file join $common macro_clock_detach.tcl]

# clock gate drive
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
    set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    if {$gate_master eq "NULL"} {
        error "pre_cts: $::env(CLOCK_GATE_CELL) is not loaded"
    }
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster $gate_master
            incr resized
        }
    }
    puts "pre_cts: $resized clock gates now $::env(CLOCK_GATE_CELL)"
}
