# scan enable tree
# scan_en reaches every scan flop of the top and each tile's scan_en pin. Left to repair_design it
# became a chain of HB1xp67 repeaters (207 ps of slew at SS), and naming the don't-use list for
# that repair rebuilt other nets badly. The tree is therefore built here from allowed cells and
# kept from later repair. A leaf drives at most 12 pins and every other buffer at most 8 loads, and
# the loads of each buffer lie within 30 um (width plus height of their box): in the sixth pass,
# with groups formed by count alone, a BUFx4f drove eight loads spread over 185 um of the north
# corridor (227 ps at SS). In each corridor a spine runs east with a buffer every 50 um, each
# driving the leaves and tile pins of its own stretch and the next spine buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::scan_node_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::scan_leaf_loads 12
set ::scan_node_loads 8
set ::scan_max_span 30.0
set spine_span 50.0
set ::scan_tree_count 0
set ::scan_tree_nets {}

# A new buffer at x y (um) driving the items {x y iterm}; returns the item of its input.
proc scan_drive {master items x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name "scan_enable_tree_$::scan_tree_count"
  incr ::scan_tree_count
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
  lappend ::scan_tree_nets $net
  return [list $x $y [$inst findITerm A]]
}

proc scan_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Splits items at the median of their longer side until no group holds more than limit and each
# group's box measures at most span um in width plus height (no bound when span is empty).
proc scan_bisect {items limit {span ""}} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $limit && ($span eq "" || $width + $height <= $span))} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [scan_bisect [lrange $sorted $half end] $limit $span]]
}

# Node buffers over groups of items until no more than limit are left.
# A node's loads lie within twice the leaves' span; where that bound would leave as many groups as
# items, the level is grouped by count alone, so that the loop ends.
proc scan_reduce {items limit} {
  while {[llength $items] > $limit} {
    set groups [scan_bisect $items $::scan_node_loads [expr {2 * $::scan_max_span}]]
    if {[llength $groups] == [llength $items]} {
      set groups [scan_bisect $items $::scan_node_loads]
    }
    set items [lmap group $groups {
      scan_drive $::scan_node_master $group {*}[scan_centre $group]
    }]
  }
  return $items
}

# Node buffers from a point towards an item, none more than span um of wire apart; returns the
# item of the input nearest the point.
proc scan_link {item x y span} {
  lassign $item to_x to_y
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set steps [expr {int(ceil($length / $span)) - 1}]
  for {set step $steps} {$step >= 1} {incr step -1} {
    set walked [expr {$length * $step / double($steps + 1)}]
    # along y first, then x
    if {$walked <= abs($to_y - $y)} {
      set point [list $x [expr {$y + ($to_y > $y ? $walked : -$walked)}]]
    } else {
      set rest [expr {$walked - abs($to_y - $y)}]
      set point [list [expr {$x + ($to_x > $x ? $rest : -$rest)}] $to_y]
    }
    set item [scan_drive $::scan_node_master [list $item] {*}$point]
  }
  return $item
}

# every sink of the scan enable, behind the port buffer if there is one
set source [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$source getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set source [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set sinks {}
foreach iterm [$source getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
if {[llength $sinks] < 100} {
  error "scan_enable_tree: [$source getName] has [llength $sinks] loads, not the scan enable of the top"
}

# zones: the top region and each corridor
set tile_west ""
set tile_south ""
set tile_north ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    set box [$inst getBBox]
    set tile_west [expr {$tile_west eq "" ? [$box xMin] : min($tile_west, [$box xMin])}]
    set tile_south [expr {$tile_south eq "" ? [$box yMin] : min($tile_south, [$box yMin])}]
    set tile_north [expr {$tile_north eq "" ? [$box yMax] : max($tile_north, [$box yMax])}]
  }
}
set tile_west [expr {$tile_west / double($dbu)}]
set tile_south [expr {$tile_south / double($dbu)}]
set tile_north [expr {$tile_north / double($dbu)}]
set die_north [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set zones [dict create region {} north {} south {}]
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # tile pins stand on the tile's west edge and join the nearer corridor
  set middle [expr {[[[$iterm getInst] getMaster] isBlock] ? ($tile_north + $tile_south) / 2 : $tile_north - 0.5}]
  if {$x < $tile_west} {
    dict lappend zones region [list $x $y $iterm]
  } elseif {$y >= $middle} {
    dict lappend zones north [list $x $y $iterm]
  } elseif {$y <= $tile_south + 0.5 || [[[$iterm getInst] getMaster] isBlock]} {
    dict lappend zones south [list $x $y $iterm]
  } else {
    error "scan_enable_tree: [[$iterm getInst] getName] lies between the corridors"
  }
  $iterm disconnect
}

# top region: leaves, then nodes down to one
set region [dict get $zones region]
set region [lmap group [scan_bisect $region $::scan_leaf_loads $::scan_max_span] {
  scan_drive $::scan_leaf_master $group {*}[scan_centre $group]
}]
set roots [scan_reduce $region 1]

# corridors: leaves over the flops, each stretch's leaves and tile pins on its spine buffer
foreach side {north south} {
  set flops {}
  set tile_pins {}
  foreach item [dict get $zones $side] {
    if {[[[[lindex $item 2] getInst] getMaster] isBlock]} {
      lappend tile_pins $item
    } else {
      lappend flops $item
    }
  }
  set leaves [lmap group [scan_bisect $flops $::scan_leaf_loads $::scan_max_span] {
    scan_drive $::scan_leaf_master $group {*}[scan_centre $group]
  }]
  set loads [concat $leaves $tile_pins]
  if {![llength $loads]} {
    continue
  }
  set spine_y [expr {$side eq "north" ? ($tile_north + $die_north) / 2 : $tile_south / 2}]
  set east [tcl::mathfunc::max {*}[lmap item $loads {lindex $item 0}]]
  set stretches [expr {max(1, int(ceil(($east - $tile_west) / $spine_span)))}]
  set spine ""
  for {set stretch [expr {$stretches - 1}]} {$stretch >= 0} {incr stretch -1} {
    set low [expr {$tile_west + $stretch * $spine_span}]
    set group {}
    foreach item $loads {
      set x [lindex $item 0]
      if {($x >= $low || $stretch == 0) && ($x < $low + $spine_span || $stretch == $stretches - 1)} {
        lappend group $item
      }
    }
    set group [scan_reduce $group [expr {$::scan_node_loads - 1}]]
    if {$spine ne ""} {
      lappend group $spine
    }
    set spine [scan_drive $::scan_node_master $group [expr {$low + $spine_span / 2}] $spine_y]
  }
  lappend roots $spine
}

# one buffer beside the source's driver, then links to the region tree and both spines
set driver [lindex [$source getBTerms] 0]
if {$driver ne ""} {
  lassign [$driver getFirstPinLocation] found x y
} else {
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
}
set x [expr {$x / double($dbu)}]
set y [expr {$y / double($dbu)}]
set x [expr {min(max($x, $core_west + 1.0), $core_east - 2.0)}]
set links [lmap root $roots {scan_link $root $x $y $spine_span}]
[lindex [scan_drive $::scan_node_master $links $x $y] 2] connect $source

# The tree is sized here, so repair leaves it alone.
foreach net $::scan_tree_nets {
  $net setDoNotTouch 1
}
utl::info FLW 455 [format "scan_enable_tree: %d loads, %d in the region, %d north, %d south, %d buffers" \
  [llength $sinks] [llength [dict get $zones region]] [llength [dict get $zones north]] \
  [llength [dict get $zones south]] $::scan_tree_count]
