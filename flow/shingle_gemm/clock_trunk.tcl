# clk_core trunk
# The root sits at the west pin and feeds the tap of the top region and a trunk that runs up the
# gap west of T0 to the north corridor and east to the centre of the strip, where it splits twice,
# so that every pair of tiles gets a node at the same distance from the root. A node drives the tap
# of its pair's north corridor flops, a drop down the gap between the pair's tiles to the tap of
# its south corridor flops, and, once the tree is built, the two tile clock pins. Only the taps and
# the gated nets are handed to the tree builder, which would otherwise buffer the trunk again.
#
# The south corridor had a trunk of its own in the fourth pass. Its stages and the tiles they read
# then shared only the root, and the derates on the two long branches cost 2,582 hold buffers on
# the drain chain. From the pair node down, both sides are about 220 ps long.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx24_ASAP7_75t_L]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set ::trunk_count 0

proc trunk_buffer {master x y input} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set name "clk_trunk_$::trunk_count"
  incr ::trunk_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_y"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  return $net
}

# A run of buffers along a path of corners, one at most every max_span um of wire.
proc trunk_run {input points max_span} {
  set net $input
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $max_span)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
      set net [trunk_buffer $::trunk_master_of_run $x $y $net]
    }
  }
  return $net
}
set ::trunk_master_of_run $trunk_master

# count buffers spread evenly along a path of corners, the last at its end
proc trunk_line {input points count} {
  set total 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set net $input
  set walked 0.0
  set placed 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$placed < $count && ($placed + 1) * $total / $count <= $walked + $length + 1e-6} {
      set fraction [expr {$length > 0 ? (($placed + 1) * $total / $count - $walked) / $length : 1.0}]
      set net [trunk_buffer $::trunk_master_of_run [expr {$x0 + ($x1 - $x0) * $fraction}] \
        [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
      incr placed
    }
    set walked [expr {$walked + $length}]
  }
  return $net
}

# buffers that trunk_run puts on a path of corners
proc trunk_run_count {points max_span} {
  set count 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    incr count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $max_span)))}]
  }
  return $count
}

# tiles and places
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
set first_box [[lindex $tiles 0] getBBox]
set tile_west [expr {[$first_box xMin] / $micron}]
set tile_south [expr {[$first_box yMin] / $micron}]
set tile_north [expr {[$first_box yMax] / $micron}]
set pitch [expr {([[[lindex $tiles 1] getBBox] xMin] - [$first_box xMin]) / $micron}]
set gap [expr {$pitch - [$first_box getDX] / $micron}]
set die_height [expr {[[$block getDieArea] yMax] / $micron}]
set north_lane [expr {$die_height - 2.0}]
set south_lane 1.5

set pairs [expr {[llength $tiles] / 2}]
set pair_x {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set box [[lindex $tiles [expr {2 * $pair + 1}]] getBBox]
  lappend pair_x [expr {[$box xMin] / $micron - $gap / 2}]
}

# sinks by tap
set root_net [$block findNet clk_core]
set port [lindex [$root_net getBTerms] 0]
lassign [$port getFirstPinLocation] found pin_x pin_y
set pin_y [expr {$pin_y / $micron}]
set region_sinks {}
set north_sinks [lrepeat $pairs {}]
set south_sinks [lrepeat $pairs {}]
foreach iterm [$root_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
  if {$x < $tile_west} {
    lappend region_sinks $iterm
    continue
  }
  set tile [expr {min([llength $tiles] - 1, int(floor(($x - $tile_west + $gap / 2) / $pitch)))}]
  set pair [expr {$tile / 2}]
  if {$y > $tile_north} {
    lset north_sinks $pair [concat [lindex $north_sinks $pair] [list $iterm]]
  } elseif {$y < $tile_south} {
    lset south_sinks $pair [concat [lindex $south_sinks $pair] [list $iterm]]
  } else {
    error "clock_trunk: [[$iterm getInst] getName] lies between the corridors"
  }
}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}

# root
set root [trunk_buffer $trunk_master 1.0 $pin_y $root_net]
set centre_x [expr {([lindex $pair_x 0] + [lindex $pair_x end]) / 2}]
set start_x [expr {$tile_west - $gap / 2}]

# top region tap at the end of a delay line of trunk buffers
# A tap at the root delayed by a chain of small buffers matched the pair nodes at SS only. The trunk
# is mostly wire and the chain only cells, so at FF the region flops ran 400 ps ahead of the
# corridors and repair ran out of hold buffers (RSZ-0060). The line folds up and down the region
# with as much wire and as many buffers as the trunk to a pair node, so the two follow each other
# at every corner.
set pair_path [list [list 1.0 $pin_y] [list $start_x $pin_y] [list $start_x $north_lane] [list $centre_x $north_lane] \
  [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] $north_lane] [list [lindex $pair_x 0] $north_lane]]
set trunk_length 0.0
for {set index 1} {$index < [llength $pair_path]} {incr index} {
  lassign [lindex $pair_path [expr {$index - 1}]] x0 y0
  lassign [lindex $pair_path $index] x1 y1
  set trunk_length [expr {$trunk_length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set region_x [expr {$tile_west / 2}]
set region_y [expr {$die_height / 2}]
set fold_low 4.0
set fold_high [expr {$die_height - 4.0}]
set line [list [list 1.0 $pin_y] [list 3.0 $pin_y]]
set length 2.0
set fold_x 3.0
set going_up 1
set line_done 0
while {!$line_done} {
  set from_y [lindex $line end 1]
  set to_y [expr {$going_up ? $fold_high : $fold_low}]
  set step [expr {$going_up ? 1.0 : -1.0}]
  for {set y $from_y} {$going_up ? $y <= $to_y : $y >= $to_y} {set y [expr {$y + $step}]} {
    set total [expr {$length + abs($y - $from_y) + abs($fold_x - $region_x) + abs($y - $region_y)}]
    if {$total >= $trunk_length} {
      set line_done 1
      break
    }
  }
  set y [expr {$line_done ? $y : $to_y}]
  lappend line [list $fold_x $y]
  set length [expr {$length + abs($y - $from_y)}]
  if {!$line_done} {
    set fold_x [expr {$fold_x + 6.0}]
    if {$fold_x > $tile_west - 3.0} {
      error "clock_trunk: the region delay line needs more than the region's width"
    }
    lappend line [list $fold_x $y]
    set length [expr {$length + 6.0}]
    set going_up [expr {!$going_up}]
  }
}
lappend line [list $fold_x $region_y] [list $region_x $region_y]
set line_end [trunk_line $root $line [trunk_run_count $pair_path 100.0]]
set ::clock_region_tap [trunk_buffer $tap_master $region_x $region_y $line_end]
foreach iterm $region_sinks {
  $iterm connect $::clock_region_tap
}
utl::info FLW 442 [format "clock_trunk: region delay line of %.0f um and %d buffers against %.0f um of trunk to a pair node" \
  [expr {$length + abs($fold_x - $region_x) + abs([lindex $line end-2 1] - $region_y)}] \
  [trunk_run_count $pair_path 100.0] $trunk_length]

# trunk to the centre, then two splits
set start [trunk_run $root [list [list 1.0 $pin_y] [list $start_x $pin_y]] 100.0]
set ::clock_pair_nodes {}
set ::clock_north_taps {}
set ::clock_south_taps {}
set ::clock_drop_nets {}
set centre [trunk_run $start [list [list $start_x $pin_y] [list $start_x $north_lane] [list $centre_x $north_lane]] 100.0]
for {set half 0} {$half < 2} {incr half} {
  set low [lindex $pair_x [expr {2 * $half}]]
  set high [lindex $pair_x [expr {2 * $half + 1}]]
  set quarter_x [expr {($low + $high) / 2}]
  set quarter [trunk_run $centre [list [list $centre_x $north_lane] [list $quarter_x $north_lane]] 100.0]
  foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set x [lindex $pair_x $pair]
    set node [trunk_run $quarter [list [list $quarter_x $north_lane] [list $x $north_lane]] 100.0]
    lappend ::clock_pair_nodes $node
    set tap [trunk_buffer $tap_master $x $north_lane $node]
    foreach iterm [lindex $north_sinks $pair] {
      $iterm connect $tap
    }
    lappend ::clock_north_taps $tap

    # The drop crosses the tiles' height in one span, since the gap between them holds no rows.
    set drop [trunk_buffer $tap_master $x $north_lane $node]
    lappend ::clock_drop_nets $drop
    set tap [trunk_buffer $tap_master $x $south_lane $drop]
    foreach iterm [lindex $south_sinks $pair] {
      $iterm connect $tap
    }
    lappend ::clock_south_taps $tap
  }
}
utl::info FLW 441 [format "clock_trunk: %d buffers, %d sinks on the region tap, %s north, %s south" \
  $::trunk_count [llength $region_sinks] [lmap sinks $north_sinks {llength $sinks}] \
  [lmap sinks $south_sinks {llength $sinks}]]

# tree builder nets: the taps, every gated clock and clk_reg
set clock_nets [concat [list $::clock_region_tap] $::clock_north_taps $::clock_south_taps]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    # An ICGx1 driving the root of its branch took 150 to 190 ps at SS, so its registers missed the
    # rest of the region by up to 280 ps.
    $inst swapMaster [$db findMaster [regsub {^ICGx[0-9]+} [[$inst getMaster] getName] ICGx4]]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets $gated
    }
  }
}
lappend clock_nets [$block findNet clk_reg]
# The tree builder splits the names at spaces and looks each up as written, brackets escaped.
# Its nets get no non-default rule. With the double spacing, the root net of one result buffer
# entry took 200 tracks of a cell with 22, and global route cleared it only in its last iterations.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -clk_nets [join [lmap net $clock_nets {$net getName}] " "]]
