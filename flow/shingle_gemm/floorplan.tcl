proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc insts_of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

proc name_index {inst} {
  if {![regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index]} {
    utl::error FLW 301 "No index in the name of [$inst getName]."
  }
  return $index
}

proc by_name_index {a b} {
  return [expr {[name_index $a] - [name_index $b]}]
}

proc by_name {insts} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $pairs] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# hierarchical paths of every instance of a module, read from the synthesized netlist
proc module_paths {netlist top pattern} {
  set children [dict create]
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
      set module [string trimleft $module \\]
      dict set children $module {}
    } elseif {[regexp {^\s*([^\s(]+)\s+([^\s(]+)\s*\(} $line -> master name]} {
      dict lappend children $module [list [string trimleft $master \\] [string trimleft $name \\]]
    }
  }
  close $channel

  set found {}
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item module path
    foreach child [dict get $children $module] {
      lassign $child master name
      if {![dict exists $children $master]} {
        continue
      }
      set child_path [expr {$path eq "" ? $name : "$path/$name"}]
      if {[string match $pattern $master]} {
        lappend found $child_path
      } else {
        lappend pending [list $master $child_path]
      }
    }
  }
  return $found
}

# every owner (stage or tile side) reached from a pin list, through buffers and inverters
proc reached_owners {iterms owner_of} {
  set reached {}
  set pending {}
  foreach iterm $iterms {
    lappend pending [list $iterm 0]
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item iterm depth
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach sink [$net getITerms] {
      if {$sink eq $iterm || [$sink getIoType] ne "INPUT"} {
        continue
      }
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "gemm_tile"} {
        set pin_y [um [[[$sink getMTerm] getBBox] yMin]]
        set side [expr {$pin_y > [um [$master getHeight]] / 2 ? "north" : "south"}]
        lappend reached [list tile [name_index $inst] $side]
      } elseif {[dict exists $owner_of $inst]} {
        lappend reached [list stage [dict get $owner_of $inst]]
      } elseif {$depth < 4 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [signal_iterms $inst OUTPUT] {
          lappend pending [list $output [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $reached]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set row_height 0.27
set top_width $::env(TOP_REGION_WIDTH)
set gap $::env(TILE_GAP)

# tiles
set tiles [lsort -command by_name_index [insts_of_master gemm_tile]]
if {[llength $tiles] != 8} {
  utl::error FLW 302 "Expected 8 gemm_tile instances, found [llength $tiles]."
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set row_y [expr {floor(($die_height - $tile_height) / 2 / $row_height) * $row_height}]
set tile_x {}
foreach tile $tiles {
  set x [expr {$top_width + $gap + [name_index $tile] * ($tile_width + $gap)}]
  place_macro -macro_name [$tile getName] -location [list $x $row_y] -orientation R0
  lappend tile_x [um [[$tile getBBox] xMin]]
}
set tile_y [um [[[lindex $tiles 0] getBBox] yMin]]
set tile_top [expr {$tile_y + $tile_height}]
if {$tile_y > $::env(CORRIDOR_HEIGHT) || $die_height - $tile_top > $::env(CORRIDOR_HEIGHT)} {
  utl::error FLW 303 "A corridor is wider than $::env(CORRIDOR_HEIGHT) um."
}
utl::info FLW 304 [format "Tiles placed, corridors %.3f um south and %.3f um north." \
  $tile_y [expr {$die_height - $tile_top}]]

# weight fifo, pins facing the sequencer
set fifo [by_name [insts_of_master fakeregfile_128x64]]
if {[llength $fifo] != 4} {
  utl::error FLW 305 "Expected 4 weight FIFO macros, found [llength $fifo]."
}
set fifo_master [[lindex $fifo 0] getMaster]
set fifo_width [um [$fifo_master getWidth]]
set fifo_height [um [$fifo_master getHeight]]
set fifo_edge 1.0
set fifo_top [expr {$die_height - 2.0}]
set fifo_spacing [expr {2 * $row_height}]
foreach inst $fifo slot {0 1 2 3} {
  set y [expr {$fifo_top - ($slot % 2 + 1) * $fifo_height - ($slot % 2) * $fifo_spacing}]
  if {$slot < 2} {
    place_macro -macro_name [$inst getName] -location [list $fifo_edge $y] -orientation MY
  } else {
    set x [expr {$top_width - $fifo_edge - $fifo_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
}

# no rows over the weight FIFO
# The row between the top edge of FIFO macros 0 and 2 and the core's top edge lies inside the FIFO
# grid's halo, so its only supply is the clipped ends of the M5 and M6 straps and the rails from
# beside the macro. A BUFx24 clock leaf placed there over macro 0 read the top's worst static drop
# (1.63% on VDD, 1.86% on VSS, against a share of 1.5%), and hold cells placed there over macro 2
# drove their loads 20 um away (the three worst data slews, up to 163 ps at SS). Each row piece over
# macros 0 and 2 and their row halo is taken out, up to the core's top edge; the rows beside them
# stay. The rows inside the halo would be cut later with the rest.
set halo_x $::env(MACRO_ROWS_HALO_X)
set core_top [[$block getCoreArea] yMax]
set removed_rows 0
foreach inst [list [lindex $fifo 0] [lindex $fifo 2]] {
  set box [$inst getBBox]
  set cut 0
  set x0 [expr {[$box xMin] - [dbu $halo_x]}]
  set x1 [expr {[$box xMax] + [dbu $halo_x]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] || [$row_box yMax] > $core_top \
        || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set origin_x [$row_box xMin]
    set origin_y [$row_box yMin]
    set sites [$row getSiteCount]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set name [$row getName]
    set left [expr {max(0, ($x0 - $origin_x) / $pitch)}]
    set right_start [expr {min($sites, ($x1 - $origin_x + $pitch - 1) / $pitch)}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient $direction $left $pitch
    }
    if {$right_start < $sites} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $right_start * $pitch}] $origin_y \
        $orient $direction [expr {$sites - $right_start}] $pitch
    }
    incr cut
  }
  if {!$cut} {
    utl::error FLW 314 "No row over [$inst getName] was found to take out."
  }
  incr removed_rows $cut
}
utl::info FLW 315 "No rows over the weight FIFO: $removed_rows row pieces taken out over macros 0 and 2."

# no cells in the gaps
# The row halo on each side of a tile takes the whole gap, so the gaps get no rows. Placement
# blockages are not used, because the global placer counts each of them against every fence
# and then diverges (GPL-0304).
if {2 * $halo_x < $gap} {
  utl::error FLW 312 "A row halo of $halo_x um leaves rows in the $gap um gaps between tiles."
}

# east-west nets stay in the corridors
# A tile view without obstructions on M1 to M6 gets them here, inset from the edge so the pins stay reachable.
set covered {}
foreach box [$tile_master getObstructions] {
  if {[$box getDX] * [$box getDY] > 0.9 * [$tile_master getWidth] * [$tile_master getHeight]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {$layer in $covered} {
    continue
  }
  utl::warn FLW 306 "The tile view leaves $layer open, so an obstruction is added over every tile."
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach tile $tiles {
    set box [$tile getBBox]
    set inset [dbu 0.5]
    odb::dbObstruction_create $block $tech_layer [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# corridor stages
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set stages {}
foreach module $::env(CORRIDOR_MODULES) {
  foreach path [module_paths $netlist $::env(DESIGN_NAME) "${module}*"] {
    lappend stages $path
  }
}
if {![llength $stages]} {
  utl::error FLW 307 "No corridor stage ($::env(CORRIDOR_MODULES)) is kept in $netlist."
}

set owner_of [dict create]
set members [dict create]
foreach path $stages {
  dict set members $path {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set slash [string last / $name]
  while {$slash > 0} {
    set prefix [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]
    if {[dict exists $members $prefix]} {
      dict set owner_of $inst $prefix
      dict lappend members $prefix $inst
      break
    }
    set slash [string last / $name [expr {$slash - 1}]]
  }
}

# links along the data flow
set tiles_of [dict create]
set side_of [dict create]
set feeds [dict create]
foreach path $stages {
  if {![llength [dict get $members $path]]} {
    utl::error FLW 308 "Corridor stage $path has no cells."
  }
  dict set tiles_of $path {}
  dict set feeds $path {}
  set outputs {}
  foreach inst [dict get $members $path] {
    lappend outputs {*}[signal_iterms $inst OUTPUT]
  }
  foreach link [reached_owners $outputs $owner_of] {
    if {[lindex $link 0] eq "tile"} {
      dict lappend tiles_of $path [lindex $link 1]
      dict set side_of $path [lindex $link 2]
    } elseif {[lindex $link 1] ne $path} {
      dict lappend feeds $path [lindex $link 1]
    }
  }
}
foreach tile $tiles {
  foreach iterm [signal_iterms $tile OUTPUT] {
    set pin_y [um [[[$iterm getMTerm] getBBox] yMin]]
    set side [expr {$pin_y > $tile_height / 2 ? "north" : "south"}]
    foreach link [reached_owners [list $iterm] $owner_of] {
      lassign $link kind path
      if {$kind eq "stage"} {
        dict lappend tiles_of $path [name_index $tile]
        dict set side_of $path $side
      }
    }
  }
}

# A stage beside tiles sits at their centre. One that feeds stages sits halfway between the
# launch at the top region edge and its farthest stage, so its two hops are equal, but never east
# of its nearest stage. Its outputs would otherwise run back west over its own inputs, which put
# four copies of the broadcast over T1.
set centre [dict create]
set west_of [dict create]
foreach path $stages {
  set indices [lsort -unique -integer [dict get $tiles_of $path]]
  if {[llength $indices]} {
    set sum 0.0
    foreach index $indices {
      set sum [expr {$sum + [lindex $tile_x $index] + $tile_width / 2}]
    }
    dict set centre $path [expr {$sum / [llength $indices]}]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach path $stages {
    if {[dict exists $centre $path]} {
      continue
    }
    set far {}
    set near {}
    foreach next [lsort -unique [dict get $feeds $path]] {
      if {![dict exists $centre $next]} {
        set far {}
        break
      }
      if {$far eq "" || [dict get $centre $next] > [dict get $centre $far]} {
        set far $next
      }
      if {$near eq "" || [dict get $centre $next] < [dict get $centre $near]} {
        set near $next
      }
    }
    if {$far ne ""} {
      set halfway [expr {($top_width + [dict get $centre $far]) / 2}]
      if {$halfway > [dict get $centre $near]} {
        dict set centre $path [dict get $centre $near]
        dict set west_of $path 1
      } else {
        dict set centre $path $halfway
      }
      dict set side_of $path [dict get $side_of $far]
    }
  }
}

# fences
# Fences are sized for 50% utilization and leave a 3 um lane along the die edge, so the repair and
# clock buffers, which join no group, still find rows beside them. They are at least 40 um wide
# and end on row and site edges.
set core [$block getCoreArea]
set core_y [um [$core yMin]]
set halo_y $::env(MACRO_ROWS_HALO_Y)
set lane 3.0
set fence_rows [expr {int(($tile_y - $halo_y - $core_y - $lane) / $row_height)}]
set fence_height [expr {$fence_rows * $row_height}]
set site_width 0.054
set beside {}
set upstream {}
foreach path $stages {
  if {[llength [dict get $tiles_of $path]]} {
    lappend beside $path
  } else {
    lappend upstream $path
  }
}
# Where two fences meet, the upstream stage's flops gather at its end that faces the next stage, and
# the next stage's at the end that faces them. In the seventh pass the first broadcast stage's fence
# ended 2 um from the second's, and the first repeaters and hold buffers of their nets filled that
# gap and the lane above both ends (60% cell area in 8 by 8 um; 242 of the router's 753 violations
# at x = 130 to 140 um). Fences that meet now keep 10 um free between them for those cells.
set fence_clearance 10.0
set placed {}
foreach path [concat $beside $upstream] {
  if {![dict exists $centre $path]} {
    utl::error FLW 309 "Corridor stage $path reaches no tile."
  }
  set area 0.0
  foreach inst [dict get $members $path] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set width [expr {max(40.0, $area / (0.5 * $fence_height))}]
  set side [dict get $side_of $path]
  if {$side eq "north"} {
    set y0 [expr {$core_y + ceil(($tile_top + $halo_y - $core_y) / $row_height) * $row_height}]
    set y1 [expr {$y0 + $fence_height}]
  } else {
    set y1 [expr {$core_y + floor(($tile_y - $halo_y - $core_y) / $row_height) * $row_height}]
    set y0 [expr {$y1 - $fence_height}]
  }

  # A fence that meets one already placed on its side takes the nearest free place, clear of it by
  # fence_clearance. A stage held at its nearest stage ends there, so its fence lies upstream.
  set wanted [expr {[dict get $centre $path] - $width / 2}]
  if {[dict exists $west_of $path]} {
    set wanted [expr {[dict get $centre $path] - $width}]
  }
  set low [expr {$top_width + $gap}]
  set high [expr {[um [$core xMax]] - $width}]
  set candidates [list $wanted]
  foreach other $placed {
    lassign $other other_path other_side other_x0 other_x1
    if {$other_side eq $side} {
      lappend candidates [expr {$other_x1 + $fence_clearance}] [expr {$other_x0 - $fence_clearance - $width}]
    }
  }
  set x0 ""
  foreach candidate $candidates {
    set candidate [expr {max($low, min($candidate, $high))}]
    set free 1
    foreach other $placed {
      lassign $other other_path other_side other_x0 other_x1
      if {$other_side eq $side && $candidate < $other_x1 + $fence_clearance && $other_x0 < $candidate + $width + $fence_clearance} {
        set free 0
        break
      }
    }
    if {$free && ($x0 eq "" || abs($candidate - $wanted) < abs($x0 - $wanted))} {
      set x0 $candidate
    }
  }
  if {$x0 eq ""} {
    utl::error FLW 310 "No room for the fence of $path on the $side side."
  }
  set x0 [expr {round($x0 / $site_width) * $site_width}]
  set x1 [expr {$x0 + round($width / $site_width) * $site_width}]
  lappend placed [list $path $side $x0 $x1]

  set name [string map {/ . \\ {} [ {} ] {}} $path]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $path] {
    $group addInst $inst
  }
  utl::info FLW 311 [format "%s: %d cells, %.0f um2, fence x %.1f to %.1f on the %s side, tiles {%s}." \
    $path [llength [dict get $members $path]] $area $x0 $x1 $side \
    [lsort -unique -integer [dict get $tiles_of $path]]]
}

# top region fence
# Every cell outside the corridor stages belongs to a unit of the top region and is fenced west of
# T0. Buffers added later join the fence they land in, through region_claim.tcl.
set region_x0 [um [$core xMin]]
set region_x1 [expr {$region_x0 + floor(($top_width - $region_x0) / $site_width) * $site_width}]
set region [odb::dbRegion_create $block top_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [dbu $region_x1] [$core yMax]
set group [odb::dbGroup_create $region top_region]
set area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [dict exists $owner_of $inst]} {
    continue
  }
  $group addInst $inst
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr count
}
set free [expr {($region_x1 - $region_x0) * [um [$core dy]]}]
foreach inst $fifo {
  set box [$inst getBBox]
  set free [expr {$free - ([um [$box getDX]] + 2 * $halo_x) * ([um [$box getDY]] + 2 * $halo_y)}]
}
utl::info FLW 313 [format "top_region: %d cells, %.0f um2, fence x %.1f to %.1f, %.0f%% of its free area." \
  $count $area $region_x0 $region_x1 [expr {100.0 * $area / $free}]]
