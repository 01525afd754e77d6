source $::env(SCRIPTS_DIR)/util.tcl

# one corner a session
# With several corners loaded, every view would get the slow clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC has no set_driving_cell, since write_timing_model would add the clock port's driver to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_DIR)/gemm_tile.views.sdc
# The SDC is the functional one, which holds scan_en low. The view leaves it free, so that it carries
# the setup and hold of scan_en to the top's shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_core [get_ports scan_en]

# The top derates the tile's arcs like any other cell, so the view is written without derates.
unset_timing_derate

# parasitics as sign-off extracted them
# The flow's own extraction put the tile's clock tree about 40 ps faster than sign-off's (218 against
# 178 ps mean at SS), and the top was balanced against that. The tile's sign-off run, or a run of its
# parasitics check named by VIEW_SPEF_DIR, must come first.
set spef [file normalize [file join [file dirname [info script]] ../../build/signoff/gemm_tile/parasitics \
    [dict get {slow SS fast FF typical TT} $corner].spef]]
if {[info exists ::env(VIEW_SPEF_DIR)]} {
    set spef [file join $::env(VIEW_SPEF_DIR) [file tail $spef]]
}
if {![file exists $spef]} {
    error "views: $spef does not exist; run the tile's sign-off before its views"
}
read_spef $spef
set_clock_latency -source 0 [all_clocks]

# mean clock latency of the registers, which the top balances its own registers against
set registers [all_registers -clock clk_core -clock_pins]
set total 0.0
foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
# Each view is written beside its place and takes it only when its content differs, so that a view
# rewritten unchanged keeps its date: the top's synthesis reads the Liberty view, the floorplan the
# abstract, and a new date alone would start the top's flow again.
proc view_keep {path} {
    set fresh $path.new
    if {[file exists $path]} {
        set channel [open $path rb]
        set old [read $channel]
        close $channel
        set channel [open $fresh rb]
        set new [read $channel]
        close $channel
        if {$old eq $new} {
            file delete $fresh
            utl::info FLW 497 "views: [file tail $path] unchanged, kept with its date"
            return
        }
    }
    file rename -force $fresh $path
    utl::info FLW 498 "views: [file tail $path] written"
}

set channel [open $::env(VIEW_DIR)/gemm_tile_$corner.latency.new w]
puts $channel [format "%.1f" [expr {$total / [llength $registers]}]]
close $channel
view_keep $::env(VIEW_DIR)/gemm_tile_$corner.latency

write_timing_model -library_name gemm_tile_$corner -cell_name gemm_tile $::env(VIEW_DIR)/gemm_tile_$corner.lib.new
view_keep $::env(VIEW_DIR)/gemm_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/gemm_tile.lef.new
    view_keep $::env(VIEW_DIR)/gemm_tile.lef
}
