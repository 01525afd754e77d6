# fan-out trees for the top region's wide control nets
# Repair strings the loads of a wide net along one chain of repeaters in the order of its Steiner
# tree. In the seventh pass the job queue's push enable (119 loads in 14 by 27 um) became a chain of
# about 25 BUFx2, 0.8 ns at SS, and its four endpoints missed setup by up to 7.5 ps at sign-off. So
# each signal net of the top region with at least 48 loads gets a tree here, before repair: leaves
# of at most 12 loads within 20 um (width plus height of their box), then nodes of at most 8 loads
# down to no more than 8 on the net's driver. Repair may still resize and add to it. Clock nets,
# the scan enable (its own tree), memory pins (their own buffers) and nets that reach a corridor
# (split at the corridor mouths) are left out. Procedures come from scan_enable_tree.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set fanout_node_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set fanout_min_loads 48
set ::fanout_tree_count 0

proc fanout_drive {master items x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name "fanout_tree_$::fanout_tree_count"
  incr ::fanout_tree_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_y"]
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  foreach item $items {
    [lindex $item 2] connect $net
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return [list $x $y [$inst findITerm A]]
}

set tile_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    set x [[$inst getBBox] xMin]
    set tile_west [expr {$tile_west eq "" ? $x : min($tile_west, $x)}]
  }
}
if {$tile_west eq ""} {
  error "fanout_tree: no gemm_tile instance"
}

set trees 0
set tree_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads {}
  set skip 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      if {[string match ICG* [$master getName]]} {
        set skip 1
      }
    } elseif {[$iterm isInputSignal]} {
      if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set skip 1
      }
      lappend loads $iterm
    }
  }
  if {$skip || $driver eq "" || [llength $loads] < $fanout_min_loads} {
    continue
  }
  set items {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    if {[$box xMax] >= $tile_west} {
      set items {}
      break
    }
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm]
  }
  if {![llength $items]} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set level [lmap group [scan_bisect $items 12 20.0] {
    fanout_drive $fanout_leaf_master $group {*}[scan_centre $group]
  }]
  while {[llength $level] > 8} {
    set level [lmap group [scan_bisect $level 8] {
      fanout_drive $fanout_node_master $group {*}[scan_centre $group]
    }]
  }
  foreach item $level {
    [lindex $item 2] connect $net
  }
  utl::info FLW 457 [format "fanout_tree: %s, %d loads, %d buffers on its driver" \
    [$net getName] [llength $loads] [llength $level]]
  incr trees
  incr tree_loads [llength $loads]
}
utl::info FLW 456 [format "fanout_tree: %d nets of %d or more loads, %d loads, %d buffers" \
  $trees $fanout_min_loads $tree_loads $::fanout_tree_count]
