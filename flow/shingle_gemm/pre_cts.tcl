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

# The tree step names the flow's don't-use list only after this hook, so the repair above is free to
# take the HB delay cells as repeaters (24 HB1xp67 in the ninth pass, 207 ps of slew at SS on such a
# net). Named here, the list changed the tree step's later hold repair (2,587 hold buffers, BUFx2 and
# HB4xp67 only, against 2,392 with HB3xp67 too, on the same placement), so the repeaters are swapped
# to BUFx2 instead.
set delay_repeaters 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^HB[12]xp67_ASAP7_75t_(.*)$} $master -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
    incr delay_repeaters
  }
}
utl::info FLW 478 "pre_cts: $delay_repeaters HB1xp67 and HB2xp67 repeaters of the scan-net repair swapped to BUFx2"
detailed_placement

source $common/clock_layers.tcl
source $flow_dir/clock_trunk.tcl
