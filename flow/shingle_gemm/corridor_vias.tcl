# rail vias in the corridors on every second strap pair
# Each M5 strap pair of the top grid (a VSS and a VDD strap 72 nm apart, every 5.4 um) is joined to
# every M2 rail of its nets by a via stack, whose M3 and M4 pads stand every 0.27 um up a 0.3 um
# column. In the corridors the broadcast's wires run across those columns, and the detailed route
# held its last markers against them: on the tenth pass beside the pair at x = 362.6 um (M2 and M4
# shorts for 30 iterations), and with the pair's straps 2.7 um apart beside the VDD strap at the
# first broadcast stage's east end (x = 127.7 um). In the corridors only every second pair, counted
# from the first pair east of the top region, keeps its M2 to M5 stack, so the corridor rails are fed
# every 10.8 um. Over the top region and the tiles the grid is unchanged.
#
# corridor_vias_step names what is removed on the other pairs:
#   vias  the stacks' cuts (V2 to V4), in POST_PDN_TCL before the vias are renamed
#   pads  the M3 and M4 pads that those cuts leave unconnected, in PRE_FINAL_REPORT_TCL
# The route of record (runs/shingle_gemm_pass11.rst) was made with the pads still standing as
# obstructions; the final report's supply check stops on them as unconnected shapes (PSM-0069), so
# they go before it.
if {![info exists corridor_vias_step] || $corridor_vias_step ni {vias pads}} {
  utl::error FLW 488 "corridor_vias: corridor_vias_step must be vias or pads"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# corridors: the rows south and north of the tiles, east of the top region
set tile_low ""
set tile_high ""
set tile_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gemm_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {$tile_low eq "" || [$box yMin] < $tile_low} { set tile_low [$box yMin] }
  if {$tile_high eq "" || [$box yMax] > $tile_high} { set tile_high [$box yMax] }
  if {$tile_west eq "" || [$box xMin] < $tile_west} { set tile_west [$box xMin] }
}
if {$tile_low eq ""} {
  utl::error FLW 483 "corridor_vias: no gemm_tile instance"
}

# the top grid's M5 straps in the corridors (0.12 um wide; the FIFO grid's are 0.216 um), west edge of
# each VSS strap
set m5 [[ord::get_db_tech] findLayer M5]
set strap_width [expr {round(0.12 * $micron)}]
set vss_x {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    # strap runs in the corridors only: pdngen also leaves short pieces beside the tiles' halos
    if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDX] == $strap_width && [$box xMin] >= $tile_west
        && ([$box yMax] <= $tile_low + $micron || [$box yMin] >= $tile_high - $micron)} {
      lappend vss_x [$box xMin]
    }
  }
}
set vss_x [lsort -integer -unique $vss_x]
if {[llength $vss_x] < 2} {
  utl::error FLW 484 "corridor_vias: [llength $vss_x] top-grid VSS M5 straps found"
}
set pitch [expr {round(5.4 * $micron)}]
set first [lindex $vss_x 0]
# a pair spans its VSS strap, the gap and its VDD strap
set pair_span [expr {round((0.12 + 0.072 + 0.12) * $micron)}]
set odd_pairs {}
foreach x $vss_x {
  set index [expr {($x - $first) / double($pitch)}]
  if {abs($index - round($index)) > 0.01} {
    utl::error FLW 485 "corridor_vias: VSS strap at [expr {$x / $micron}] um is off the 5.4 um pitch"
  }
  if {round($index) % 2 == 1} {
    lappend odd_pairs [list $x [expr {$x + $pair_span}]]
  }
}

proc corridor_vias_bottom {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  if {$via eq "NULL"} {
    return ""
  }
  return [[$via getBottomLayer] getName]
}

set removed 0
set kept 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {$corridor_vias_step eq "vias"} {
        if {![$box isVia] || [corridor_vias_bottom $box] ni {M2 M3 M4}} {
          continue
        }
        lassign [$box getViaXY] x y
      } else {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M3 M4}} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$x < $tile_west || ($y > $tile_low && $y < $tile_high)} {
        continue
      }
      set odd 0
      foreach span $odd_pairs {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set odd 1
          break
        }
      }
      if {$odd} {
        lappend doomed $box
      } else {
        incr kept
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$corridor_vias_step eq "vias"} {
  utl::info FLW 486 "corridor_vias: $removed M2 to M5 stack vias removed on [llength $odd_pairs] odd strap pairs in the corridors, $kept kept on the even pairs"
  if {!$removed || !$kept} {
    utl::error FLW 487 "corridor_vias: $removed removed and $kept kept, the grid is not as expected"
  }
} else {
  # After an ECO on a database whose pads are already gone, none is left to remove.
  utl::info FLW 489 "corridor_vias: $removed unconnected M3 and M4 pads removed on [llength $odd_pairs] odd strap pairs in the corridors"
}
