# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# tile grid
# M1 and M2 follow the rows, M5 and M6 straps carry the supply, and the block's supply pins are the M6 straps.
# The M6 pitch of 2.7 um keeps every strap of the 5.4 um grid that the top was laid out on and adds one
# between each pair, because the drop at the register files was set by the M6 run from the top's M7
# crossings to the macro.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# memories
# The SRAM supply pins are M4 bars across the macro. The register files draw the most current in the
# tile, so every macro gets M5 straps of its own at 1.35 um, which land on each bar several times and
# reach every M6 strap above it.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [[$inst getMaster] getName]
    }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
# One row of V4 cuts, so that the via's M4 can be cut down to an odd multiple of the minimum width
# (flow/common/via_enclosure.tcl); two rows need the whole 96 nm of the pin.
add_pdn_connect -grid memories -layers {M4 M5} -max_rows 1
add_pdn_connect -grid memories -layers {M5 M6}
