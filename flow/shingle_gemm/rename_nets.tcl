# Gives every net that shares its name with a cell a name of its own (the name and _y), on a
# finished database, and writes it again unchanged otherwise. The netlist written from a database
# in which a cell and a wire share a name cannot be read by Yosys. The top's scripts now name their
# nets this way; this stage serves a database routed before they did.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RENAME_SOURCE)/6_final.odb $::env(RENAME_SOURCE)/6_final.sdc
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new "${name}_y"
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    utl::error FLW 471 "rename_nets: $new is taken, $name cannot be renamed"
  }
  $net rename $new
  incr renamed
}
# a second pass finds none, or the stage fails
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::error FLW 472 "rename_nets: [$net getName] still shares its name with a cell"
  }
}
utl::info FLW 470 "rename_nets: $renamed nets renamed"
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
