# memory pin fan-out
# The write flop of each FIFO wrapper drives the write enable and all 64 mask bits down the pin
# edge of its memory. Repair strung one buffer at every pin (60 in a row, 2.9 ns at SS), so a net
# that reaches 16 or more memory pins first gets a buffer for every eight of them, ahead of the
# repair of the scan enable tree, which already strung them.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [list [[$iterm getBBox] yCenter] [[$iterm getBBox] xCenter] $iterm]
    }
  }
  if {[llength $pins] < 16} {
    continue
  }
  set pins [lsort -integer -index 0 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set group [lrange $pins $first [expr {$first + 7}]]
    set name "memory_fanout_$count"
    incr count
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set y 0
    set x 0
    foreach item $group {
      lassign $item pin_y pin_x iterm
      $iterm disconnect
      $iterm connect $leaf
      incr y $pin_y
      incr x $pin_x
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 451 "pre_resize: $count buffers on nets into memory pins"

# tile-to-tile scan links
# Each tile's scan_out[c] drives the next tile's scan_in[c] across the 4 um gap between them, which
# holds no cells. Repair strung buffers on these links in the corridors above and below (the pins stand
# 70 um apart in height), so each link crossed the strip twice and reached 315 ps of slew. The links
# are left to the tile's port buffer and keep no repair.
set links 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set from_tile 0
  set to_tile 0
  set other 0
  foreach iterm [$net getITerms] {
    set tile [expr {[[[$iterm getInst] getMaster] getName] eq "gemm_tile"}]
    set pin [[$iterm getMTerm] getName]
    if {$tile && [$iterm isOutputSignal] && [string match scan_out* $pin]} {
      incr from_tile
    } elseif {$tile && [$iterm isInputSignal] && [string match scan_in* $pin]} {
      incr to_tile
    } else {
      incr other
    }
  }
  if {$from_tile == 1 && $to_tile == 1 && !$other} {
    $net setDoNotTouch 1
    incr links
  }
}
if {$links != 56} {
  error "pre_resize: expected 56 tile-to-tile scan links (8 chains, 7 hops), found $links"
}
utl::info FLW 452 "pre_resize: $links tile-to-tile scan links keep no repair"

# nets into both corridors
# The core reset reaches stage copies in the north and the south corridor. Repair buffered it as one
# tree, which ran east in the south corridor and crossed a tile's height in one wire to reach
# stage-3 copy 1 in the north (-66.8 ps of setup, 248 ps of slew). A net with loads in both
# corridors therefore gets one buffer for each corridor's loads, at the corridor's mouth in the top
# region, and repair then strings each corridor's loads along its own corridor.
set tile_bottom ""
set tile_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    set box [$inst getBBox]
    set tile_bottom [expr {$tile_bottom eq "" ? [$box yMin] : min($tile_bottom, [$box yMin])}]
    set tile_top [expr {$tile_top eq "" ? [$box yMax] : max($tile_top, [$box yMax])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set mouth_x [expr {round(($::env(TOP_REGION_WIDTH) - 3.0) * $dbu)}]
set corridor_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set north {}
  set south {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set y [lindex [[$iterm getInst] getLocation] 1]
    if {$y >= $tile_top} {
      lappend north $iterm
    } elseif {$y < $tile_bottom} {
      lappend south $iterm
    }
  }
  if {![llength $north] || ![llength $south]} {
    continue
  }
  foreach side {north south} loads [list $north $south] {
    set name "corridor_fanout_${split}_$side"
    set buffer [odb::dbInst_create $block $corridor_master $name]
    set leaf [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $leaf
    }
    if {$side eq "north"} {
      set y [expr {($tile_top + [$die yMax]) / 2}]
    } else {
      set y [expr {([$die yMin] + $tile_bottom) / 2}]
    }
    $buffer setLocation $mouth_x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 453 "pre_resize: [$net getName], [llength $loads] loads in the $side corridor to $name"
  }
  incr split
}
utl::info FLW 454 "pre_resize: $split nets into both corridors split"

source [file dirname [info script]]/scan_enable_tree.tcl
source [file dirname [info script]]/fanout_tree.tcl
source [file dirname [info script]]/../common/scan_enable.tcl
