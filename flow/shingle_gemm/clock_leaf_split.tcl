# clock leaf split
# The tree builder's leaf nets in the south corridor gathered sinks along the whole corridor: in the
# sixth pass one BUFx24 drove 18 drain chain stage flops spread over 118 um (x = 82.9 to 200.5 um),
# and the chain's clock pins read 80.5 ps of slew at TT against 40. Each leaf net whose sinks spread
# over more than clock_leaf_span um along the longer side of their box is cut, along that side,
# into runs of sinks no longer than that; the run
# nearest the leaf buffer stays on it, and every other run gets a copy of the buffer, placed at the
# run's centre and driven from the leaf buffer's own input net, so that every sink keeps the same
# number of buffers above it. Sourced in POST_CTS_TCL, before the tiles' clock pins are attached
# and the taps balanced.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_leaf_span 40.0
set span_dbu [expr {round($clock_leaf_span * $dbu)}]
set split_nets 0
set split_buffers 0
set split_count 0

proc clock_leaf_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
    continue
  }
  # runs of sinks no longer than the span along the axis
  set sinks [lsort -integer -index $axis $sinks]
  set runs {}
  set run {}
  foreach sink $sinks {
    if {[llength $run] && [lindex $sink $axis] - [lindex $run 0 $axis] > $span_dbu} {
      lappend runs $run
      set run {}
    }
    lappend run $sink
  }
  lappend runs $run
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
    if {$index == $keep} {
      continue
    }
    set run [lindex $runs $index]
    set name "clock_leaf_split_$split_count"
    incr split_count
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set leaf [odb::dbNet_create $block "${name}_y"]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $leaf
    [$copy findITerm VDD] connect [$block findNet VDD]
    [$copy findITerm VSS] connect [$block findNet VSS]
    set x 0
    set y 0
    foreach sink $run {
      lassign $sink sx sy iterm
      $iterm disconnect
      $iterm connect $leaf
      incr x $sx
      incr y $sy
    }
    set width [[$buffer getMaster] getWidth]
    $copy setLocation [expr {$x / [llength $run] - $width / 2}] [expr {$y / [llength $run]}]
    $copy setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
}
utl::info FLW 460 "clock_leaf_split: $split_nets leaf nets wider than $clock_leaf_span um, $split_buffers buffers added"
