set flow_dir [file dirname [info script]]
set common [file normalize $flow_dir/../common]
source $common/macro_clock_attach.tcl
source $flow_dir/clock_leaf_split.tcl
source $flow_dir/tile_clock_attach.tcl

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# shift paths too
unset_case_analysis [get_ports $::env(REPAIR_FREE_PORTS)]

# the tree as built and attached, before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_attached.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_cts_attached.sdc

# Hold at the stream inputs takes thousands of buffers: the third pass placed 7,865, and the fourth
# stopped at 7,442 on the default cap of 20% of the instances (RSZ-0060).
repair_timing_helper -max_buffer_percent 30

# The hold buffers and resized flops crowd the result buffer, which the default displacement of
# 500 sites could not legalise (DPL-0034 on 53 of its flops).
detailed_placement -max_displacement {2000 200}
