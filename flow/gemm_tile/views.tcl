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

# The top derates the tile's arcs like any other cell, so the view is written without derates.
unset_timing_derate

# routed parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name gemm_tile_$corner -cell_name gemm_tile $::env(VIEW_DIR)/gemm_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/gemm_tile.lef
}
