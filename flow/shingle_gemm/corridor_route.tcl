source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/corridor_congestion.rpt -allow_congestion -verbose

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
set die [$block getDieArea]

# Nets are counted where their guides cross the gap west of each tile, and tracks are the
# horizontal tracks of M2, M4 and M6 in the corridor less those under supply straps.
proc crossing_nets {x y0 y1} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $x && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y0
          && [[$guide getLayer] getDirection] eq "HORIZONTAL"} {
        incr count
        break
      }
    }
  }
  return $count
}

proc free_tracks {x y0 y1} {
  set block [ord::get_db_block]
  set total 0
  foreach name {M2 M4 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    set tracks 0
    foreach y [$grid getGridY] {
      if {$y > $y0 && $y < $y1} {
        incr tracks
      }
    }
    set blocked 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] < $x && [$box xMax] > $x
              && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set blocked [expr {$blocked + int(ceil(double([$box getDY]) / [$layer getPitch]))}]
          }
        }
      }
    }
    incr total [expr {$tracks - $blocked}]
  }
  return $total
}

set report $::env(REPORTS_DIR)/corridor_route.rpt
set channel [open $report w]
puts $channel "corridor  cut x (um)  nets  tracks  use"
foreach item $tiles {
  set x [expr {[lindex $item 0] - 2 * $micron}]
  foreach {corridor y0 y1} [list south [$die yMin] [$tile_box yMin] north [$tile_box yMax] [$die yMax]] {
    set nets [crossing_nets $x $y0 $y1]
    set tracks [free_tracks $x $y0 $y1]
    puts $channel [format "%-8s %10.1f %6d %7d %5.0f%%" $corridor [expr {$x / $micron}] $nets $tracks \
      [expr {100.0 * $nets / $tracks}]]
  }
}
close $channel
puts [exec cat $report]
