source $::env(SCRIPTS_DIR)/util.tcl

# one corner a session
# With both corners loaded, the fast view would get the slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# The SDC has no set_driving_cell, because write_timing_model would add the clock port's driver to every arc.
read_sdc $::env(VIEW_DIR)/gemm_tile.views.sdc

# The top derates the tile's arcs like any other cell, so the view is written without derates.
unset_timing_derate

source $::env(PLATFORM_DIR)/setRC.tcl
set stage [lindex [split [file tail $::env(VIEW_ODB)] _] 0]
if {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name gemm_tile_$corner -cell_name gemm_tile $::env(VIEW_DIR)/gemm_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/gemm_tile.lef
}
