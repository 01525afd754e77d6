# Wide wires on M5 and M6 for each register-tree net whose loads see too slow an edge at SS, on the
# routed tile. One BUFx24 of the register tree drives sixteen leaf buffers over about 100 um of
# M5 and M6, and the farthest inputs see 67 ps at SS (64 at FF) against the limit of 60: the wire's
# resistance sets the edge, so an SLVT driver gained only 3 ps. The layers allow widths of 0.024,
# 0.12 um and up (their width table), so the rule is 0.12 um. No cell moves or is added, since a
# copy of the driver (clock_split.tcl) made detailed route stop with DRT-1231 on a scan pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]

# routed parasitics, read for each corner
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_start.spef

# slews in the library unit, ps here
set limit $::env(CLOCK_NDR_SLEW)
set width $::env(CLOCK_NDR_WIDTH)

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set worst [worst_load_slew $net]
  if {$worst > $limit} {
    lappend wide [list $net $worst]
  }
}
if {![llength $wide]} {
  utl::error FLW 491 "clock_ndr: no register-tree net sees more than $limit ps; nothing to widen"
}

create_ndr -name clock_wide -width "M5:$width M6:$width" -spacing "M5:0.024 M6:0.024"
set ndr [$block findNonDefaultRule clock_wide]
if {$ndr eq "NULL"} {
  utl::error FLW 492 "clock_ndr: the rule clock_wide was not made"
}

# the trunks' layers, as in the route step
source [file dirname [info script]]/../common/clock_layers.tcl

# The router works without fillers, as in the route step; they are placed again at the end.
remove_fillers
global_route -start_incremental
foreach item $wide {
  lassign $item net worst
  $net setNonDefaultRule $ndr
  odb::dbWire_destroy [$net getWire]
  # reconnecting the driver marks the net for the incremental global route
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  utl::info FLW 490 [format "clock_ndr: %s, worst load slew at SS %.1f ps, rerouted %s um wide on M5 and M6" \
    [$net getName] $worst $width]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_ndr.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_ndr.rpt -output_maze $::env(RESULTS_DIR)/maze_ndr.log -verbose 1
if {![design_is_routed]} {
  utl::error FLW 493 "clock_ndr: unrouted nets remain"
}

# the slews again, on parasitics extracted from the new wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach item $wide {
  lassign $item net worst
  utl::info FLW 494 [format "clock_ndr: %s, worst load slew at SS %.1f -> %.1f ps (extracted here, one pass)" \
    [$net getName] $worst [worst_load_slew $net]]
}
report_worst_slack -max
report_worst_slack -min

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
