# The detailed placer moves every cell that belongs to no group out of a fence, and the cells that
# port buffering, repair, the tree and scan stitching add belong to none. So each such cell that
# lies in a fence joins that fence's group before the placer runs, and the placer commands of the
# stage are wrapped to do so.
proc claim_fenced_cells {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  # port buffers stand on the die edge, outside the core
  set core [$block getCoreArea]
  set claimed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr claimed
        break
      }
    }
  }
  utl::info FLW 501 "region_claim: $claimed new cells join the fence they lie in"
}

# A call without arguments gets a wider search. The result buffer fills the south of the top
# region, and after hold repair in global route the default of 500 sites left one of its flops
# unplaced (DPL-0017).
#
# A member whose outline crosses its fence's edge makes the placer give up its first pass for the
# whole fence and pack the fence from its ends (brick placement): in the fifth pass the first and
# second broadcast stages' cells moved 5 um on average and the middle of the second stage's fence
# stood empty while its ends were full, where the router then left 4,102 markers. Every member is
# therefore moved inside its fence before the placer runs.
proc clamp_fenced_cells {} {
  set block [ord::get_db_block]
  set moved 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set boxes [$region getBoundaries]
    if {$group eq "" || [llength $boxes] != 1} {
      continue
    }
    set fence [lindex $boxes 0]
    foreach inst [$group getInsts] {
      if {[$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {min(max([$box xMin], [$fence xMin]), [$fence xMax] - [$box getDX])}]
      set y [expr {min(max([$box yMin], [$fence yMin]), [$fence yMax] - [$box getDY])}]
      if {$x != [$box xMin] || $y != [$box yMin]} {
        set location [$inst getLocation]
        $inst setLocation [expr {[lindex $location 0] + $x - [$box xMin]}] \
          [expr {[lindex $location 1] + $y - [$box yMin]}]
        incr moved
      }
    }
  }
  utl::info FLW 502 "region_claim: $moved fence members moved inside their fence"
}

if {[info commands ::detailed_placement_unclaimed] eq ""} {
  rename ::detailed_placement ::detailed_placement_unclaimed
  proc ::detailed_placement {args} {
    claim_fenced_cells
    clamp_fenced_cells
    if {![llength $args]} {
      set args {-max_displacement {2000 200}}
    }
    ::detailed_placement_unclaimed {*}$args
  }
}

# Port buffers sit at their pins, so those of the top region's pins join its fence before global placement.
if {[info commands ::buffer_ports_unclaimed] eq ""} {
  rename ::buffer_ports ::buffer_ports_unclaimed
  proc ::buffer_ports {args} {
    ::buffer_ports_unclaimed {*}$args
    claim_fenced_cells
  }
}
