# Source after the last global_route of the step, at the end of POST_GLOBAL_ROUTE_TCL (at the top
# after clock_rebalance.tcl), so that 5_1_grt.odb carries these guides into detailed route. Any
# later global_route of these nets undoes the change.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "clock_trunk_layers: no gcell grid, global route has not run"
}
set lowest [$block getMinLayerForClock]
set highest [$block getMaxLayerForClock]
if {$lowest <= 0 || $highest <= $lowest} {
  error "clock_trunk_layers: no clock layer range is set"
}

# range layer by direction
set range_layer {}
for {set level $lowest} {$level <= $highest} {incr level} {
  set layer [$tech findRoutingLayer $level]
  dict set range_layer [$layer getDirection] $layer
}
foreach direction {HORIZONTAL VERTICAL} {
  if {![dict exists $range_layer $direction]} {
    error "clock_trunk_layers: the clock layer range has no [string tolower $direction] layer"
  }
}

# gcell edges, closed by the die
# ORFS sources hooks inside a proc, so the edges are global for gcell_span.
set die [$block getDieArea]
set ::gcell_edges_x [concat [$grid getGridX] [$die xMax]]
set ::gcell_edges_y [concat [$grid getGridY] [$die yMax]]

# trunk loads, as in scripts/clock_layers_report.tcl
proc trunk_load {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $name]} {
    return 1
  }
  if {[string match ICG* $name] && $pin eq "CLK"} {
    return 1
  }
  return [expr {$name eq "gemm_tile" && $pin eq "clk_core"}]
}

proc trunk_net {net} {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![trunk_load $iterm]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

proc add_trunk_guide {net layer box congested} {
  odb::dbGuide_create $net $layer $layer $box $congested
}

proc gcell_span {first_column first_row last_column last_row} {
  set x $::gcell_edges_x
  set y $::gcell_edges_y
  return [odb::new_Rect [lindex $x $first_column] [lindex $y $first_row] \
    [lindex $x [expr {$last_column + 1}]] [lindex $y [expr {$last_row + 1}]]]
}

# guide rewrite
# The overflow iterations of global route move trunk runs to layers outside the clock range. Each
# such run goes back to the range layer of its direction, with a via stack at both ends. Runs on the
# range get one more gcell on each side, because detailed route leaves a one-gcell guide whose
# tracks are mostly taken by supply rails.
set moved_nets 0
set moved_runs 0
set widened_runs 0
set trunks 0
foreach net [$block getNets] {
  if {![trunk_net $net]} {
    continue
  }
  incr trunks
  set moved 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    set box [$guide getBox]
    set congested [$guide isCongested]
    set first_column [$grid getXIdx [$box xMin]]
    set last_column [$grid getXIdx [expr {[$box xMax] - 1}]]
    set first_row [$grid getYIdx [$box yMin]]
    set last_row [$grid getYIdx [expr {[$box yMax] - 1}]]
    if {$first_column == $last_column && $first_row == $last_row} {
      continue
    }
    set direction [expr {$last_column > $first_column ? "HORIZONTAL" : "VERTICAL"}]
    set target [dict get $range_layer $direction]

    # run on the range
    if {$level >= $lowest && $level <= $highest} {
      if {$direction eq "HORIZONTAL"} {
        set first_row [expr {max(0, $first_row - 1)}]
        set last_row [expr {min([llength $::gcell_edges_y] - 2, $last_row + 1)}]
      } else {
        set first_column [expr {max(0, $first_column - 1)}]
        set last_column [expr {min([llength $::gcell_edges_x] - 2, $last_column + 1)}]
      }
      add_trunk_guide $net $layer [gcell_span $first_column $first_row $last_column $last_row] $congested
      odb::dbGuide_destroy $guide
      incr widened_runs
      continue
    }

    # run off the range
    add_trunk_guide $net $target $box $congested
    set bottom [expr {min($level, [$target getRoutingLevel])}]
    set top [expr {max($level, [$target getRoutingLevel])}]
    foreach end [list [list $first_column $first_row] [list $last_column $last_row]] {
      set cell [gcell_span {*}$end {*}$end]
      for {set stack $bottom} {$stack <= $top} {incr stack} {
        add_trunk_guide $net [$tech findRoutingLayer $stack] $cell $congested
      }
    }
    odb::dbGuide_destroy $guide
    incr moved_runs
    set moved 1
  }
  incr moved_nets $moved
}

if {$trunks == 0} {
  error "clock_trunk_layers: no clock trunk net found"
}
puts "clock_trunk_layers: $trunks trunk nets, $moved_runs runs of $moved_nets nets moved to\
  [[$tech findRoutingLayer $lowest] getName]-[[$tech findRoutingLayer $highest] getName],\
  $widened_runs runs widened"
