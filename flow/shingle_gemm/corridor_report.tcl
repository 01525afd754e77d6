set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set tile_box [[lindex $tiles 0 1] getBBox]
set pitch [expr {[lindex $tiles 1 0] - [lindex $tiles 0 0]}]
set gap [expr {$pitch - [$tile_box getDX]}]
set die [$block getDieArea]
set south_top [$tile_box yMin]
set north_bottom [$tile_box yMax]

# cuts west of each tile and corridor spans over each tile
set cuts {}
set spans {}
foreach item $tiles {
  set x [lindex $item 0]
  lappend cuts [expr {$x - $gap / 2}]
  lappend spans [list [expr {$x - $gap}] [expr {$x + [$tile_box getDX]}]]
}

# nets whose horizontal guides cross each cut
set north_nets [lrepeat [llength $cuts] 0]
set south_nets [lrepeat [llength $cuts] 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set north_hit [lrepeat [llength $cuts] 0]
  set south_hit [lrepeat [llength $cuts] 0]
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} {
      continue
    }
    set box [$guide getBox]
    for {set index 0} {$index < [llength $cuts]} {incr index} {
      set x [lindex $cuts $index]
      if {[$box xMin] < $x && [$box xMax] > $x} {
        if {[$box yMax] > $north_bottom} {
          lset north_hit $index 1
        }
        if {[$box yMin] < $south_top} {
          lset south_hit $index 1
        }
      }
    }
  }
  for {set index 0} {$index < [llength $cuts]} {incr index} {
    lset north_nets $index [expr {[lindex $north_nets $index] + [lindex $north_hit $index]}]
    lset south_nets $index [expr {[lindex $south_nets $index] + [lindex $south_hit $index]}]
  }
}

# Tracks are those of M2, M4 and M6 in the corridor, less the ones under supply straps.
proc free_tracks {x y0 y1} {
  set block [ord::get_db_block]
  set total 0
  foreach name {M2 M4 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y > $y0 && $y < $y1} {
        incr tracks
      }
    }
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] < $x && [$box xMax] > $x
              && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr tracks [expr {-int(ceil(double([$box getDY]) / [$layer getPitch]))}]
          }
        }
      }
    }
    incr total $tracks
  }
  return $total
}

# overflow of the global route, summed over each corridor span
set north_overflow [lrepeat [llength $spans] 0]
set south_overflow [lrepeat [llength $spans] 0]
set other_overflow 0
if {[info exists ::global_route_congestion_report] && [file exists $::global_route_congestion_report]} {
  set channel [open $::global_route_congestion_report]
  set overflow 0
  while {[gets $channel line] >= 0} {
    regexp {overflow:(\d+)} $line -> overflow
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set x [expr {($x0 + $x1) / 2 * $micron}]
    set y [expr {($y0 + $y1) / 2 * $micron}]
    set found 0
    for {set index 0} {$index < [llength $spans]} {incr index} {
      lassign [lindex $spans $index] span_x0 span_x1
      if {$x >= $span_x0 && $x < $span_x1} {
        if {$y > $north_bottom} {
          lset north_overflow $index [expr {[lindex $north_overflow $index] + $overflow}]
          set found 1
        } elseif {$y < $south_top} {
          lset south_overflow $index [expr {[lindex $south_overflow $index] + $overflow}]
          set found 1
        }
      }
    }
    if {!$found} {
      incr other_overflow $overflow
    }
  }
  close $channel
}

set report $::env(REPORTS_DIR)/corridor_route.rpt
set channel [open $report w]
puts $channel "corridor  tile  cut x (um)  nets  tracks   use  overflow"
for {set index 0} {$index < [llength $cuts]} {incr index} {
  set x [lindex $cuts $index]
  foreach corridor {north south} y0 [list $north_bottom $south_top] y1 [list [$die yMax] [$die yMin]] {
    if {$y0 > $y1} {
      lassign [list $y1 $y0] y0 y1
    }
    set nets [lindex [set ${corridor}_nets] $index]
    set tracks [free_tracks $x $y0 $y1]
    puts $channel [format "%-8s %5d %11.1f %5d %7d %4.0f%% %9d" $corridor $index [expr {$x / $micron}] \
      $nets $tracks [expr {100.0 * $nets / $tracks}] [lindex [set ${corridor}_overflow] $index]]
  }
}
puts $channel "overflow outside the corridors: $other_overflow"
close $channel
puts [exec cat $report]
