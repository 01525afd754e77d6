set flow_dir [file dirname [info script]]
set common [file normalize $flow_dir/../common]
source $flow_dir/region_claim.tcl
source $flow_dir/scan_stitch.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set root [$block findNet clk_core]

source $common/macro_clock_detach.tcl

# tile clock pins off the tree
# The tree builder would give the tiles a macro tree of their own. Their pins are joined to the
# trunk node of their pair after the tree is built.
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    set iterm [$inst findITerm clk_core]
    if {[$iterm getNet] ne $root} {
      error "pre_cts: [$inst getName]/clk_core is not on clk_core"
    }
    $iterm disconnect
    lappend ::tile_clock_pins [$inst getName]
  }
}

# scan nets
# The chain hops add loads to functional nets, so their slew is repaired before the tree is built.
estimate_parasitics -placement
repair_design_helper
detailed_placement

source $common/clock_layers.tcl
source $flow_dir/clock_trunk.tcl
