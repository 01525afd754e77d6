# placed stand-in for a level's sign-off netlist and parasitics
# usage: openroad -exit -no_splash scripts/flat_timing_placed.tcl with LIBERTY, ODB, NETLIST and SPEF in the environment

suppress_message STA 1212
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)

# physical-only cells stay out of the netlist, as in sign-off's own
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
