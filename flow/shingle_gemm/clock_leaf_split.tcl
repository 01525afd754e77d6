# clock leaf split
# The tree builder's leaf nets in the corridors gather sinks along the corridor. Each leaf net
# whose sinks spread over more than clock_leaf_span um along the longer side of their box is cut,
# along that side, into as few equal stretches as keep each within that; the run of sinks nearest
# the leaf buffer stays on it, and every other run gets a copy of the buffer driven from the leaf
# buffer's own input net, so that every sink keeps the same number of buffers above it. Each
# buffer, the leaf buffer of every leaf net too, stands at the centre of its sinks. With a span of
# 40 um and the leaf buffer left where the tree builder put it, a BUFx24 of the north corridor
# drove 34 broadcast flops over 35 um from 23 um off its far end, and 8 of them read 48.3 ps of
# clock slew at TT against 40; with 24 um and the buffers in the middle, no sink lies more than
# about 12 um from its leaf buffer along the corridor. Sourced in POST_CTS_TCL, before the tiles'
# clock pins are attached and the taps balanced.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_leaf_span 24.0
set span_dbu [expr {round($clock_leaf_span * $dbu)}]
set split_nets 0
set split_buffers 0
set split_count 0
set centred 0

proc clock_leaf_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# places a buffer at the centre of a run of sinks
proc clock_leaf_place {buffer run} {
  set x 0
  set y 0
  foreach sink $run {
    incr x [lindex $sink 0]
    incr y [lindex $sink 1]
  }
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$x / [llength $run] - $width / 2}] [expr {$y / [llength $run]}]
  $buffer setPlacementStatus PLACED
}

foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [list {*}[clock_leaf_center $iterm] $iterm]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  if {max($dx, $dy) <= $span_dbu} {
    clock_leaf_place $buffer $sinks
    incr centred
    continue
  }
  # runs of sinks along the axis, in as few equal stretches as keep each within the span
  set along [lmap sink $sinks {lindex $sink $axis}]
  set low [tcl::mathfunc::min {*}$along]
  set extent [expr {max($dx, $dy)}]
  set count [expr {int(ceil(double($extent) / $span_dbu))}]
  set stretches [lrepeat $count {}]
  foreach sink [lsort -integer -index $axis $sinks] {
    set index [expr {min($count - 1, int(double([lindex $sink $axis] - $low) * $count / $extent))}]
    lset stretches $index [concat [lindex $stretches $index] [list $sink]]
  }
  set runs {}
  foreach run $stretches {
    if {[llength $run]} {
      lappend runs $run
    }
  }
  # the run nearest the buffer stays
  set bx [lindex [clock_leaf_center $driver] $axis]
  set keep 0
  set best ""
  for {set index 0} {$index < [llength $runs]} {incr index} {
    set along [lmap sink [lindex $runs $index] {lindex $sink $axis}]
    set lo [tcl::mathfunc::min {*}$along]
    set hi [tcl::mathfunc::max {*}$along]
    set distance [expr {$bx < $lo ? $lo - $bx : ($bx > $hi ? $bx - $hi : 0)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set keep $index
    }
  }
  set input [[$buffer findITerm A] getNet]
  for {set index 0} {$index < [llength $runs]} {incr index} {
    set run [lindex $runs $index]
    if {$index == $keep} {
      clock_leaf_place $buffer $run
      incr centred
      continue
    }
    set name "clock_leaf_split_$split_count"
    incr split_count
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set leaf [odb::dbNet_create $block "${name}_y"]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $leaf
    [$copy findITerm VDD] connect [$block findNet VDD]
    [$copy findITerm VSS] connect [$block findNet VSS]
    foreach sink $run {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $leaf
    }
    clock_leaf_place $copy $run
    incr split_buffers
  }
  incr split_nets
}
utl::info FLW 460 "clock_leaf_split: $split_nets leaf nets wider than $clock_leaf_span um, $split_buffers buffers added, $centred leaf buffers moved to the centre of their sinks"
