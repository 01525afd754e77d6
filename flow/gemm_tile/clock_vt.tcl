# Swaps the driver of each register-tree net whose loads see too slow an edge at SS for its SLVT
# twin, on the routed tile. The twin has the same footprint and the same pin shapes (checked here),
# so no cell moves and every wire stays; the fillers and the routing are written back unchanged.
# One BUFx24 of the register tree drives sixteen leaf buffers over 30 um, and the farthest inputs
# see 67 ps at SS against the limit of 60. A copy of the driver (clock_split.tcl) needs detailed
# routing, which stopped twice with DRT-1231 on a scan pin it had not touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# routed parasitics, read for each corner
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_start.spef

# slews in the library unit, ps here
set limit $::env(CLOCK_VT_SLEW)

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

# the pin shapes of a master, as a sorted list of layer and box
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set swaps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set worst [worst_load_slew $net]
  if {$worst <= $limit} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(BUF\w+_ASAP7_75t)_(L|R)$} $name -> base vt]} {
    utl::error FLW 481 "clock_vt: [$net getName] sees $worst ps, but its driver [$inst getName] is $name, which has no faster twin here"
  }
  set twin [$db findMaster ${base}_SL]
  if {$twin eq "NULL"} {
    utl::error FLW 482 "clock_vt: no master ${base}_SL for [$inst getName]"
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [pin_shapes $twin] ne [pin_shapes $master]} {
    utl::error FLW 483 "clock_vt: ${base}_SL differs from $name in footprint or pins"
  }
  lappend swaps [list $net $inst $name $twin $worst]
}
if {![llength $swaps]} {
  utl::error FLW 484 "clock_vt: no register-tree net sees more than $limit ps; nothing to swap"
}

foreach swap $swaps {
  lassign $swap net inst name twin worst
  $inst swapMaster $twin
}
# the slews again, on the same parasitics
foreach swap $swaps {
  lassign $swap net inst name twin worst
  set after [worst_load_slew $net]
  utl::info FLW 480 [format "clock_vt: %s %s -> %s, worst load slew at SS %.1f -> %.1f ps" \
    [$inst getName] $name [$twin getName] $worst $after]
}
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
