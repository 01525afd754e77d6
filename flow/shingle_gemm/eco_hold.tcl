# hold pass on the routed ECO database (the top-eco-hold stage of make signoff)
#
# The ECO's route moves hold slacks by a few ps after its repair: on the eleventh pass one endpoint
# (the drain chain into u_result_gearbox/held[46]) stood above the ECO's 4 ps margin before its
# route and at -0.087 ps at SS after it. This pass reads sign-off's extraction of the routed ECO
# database and gives every endpoint within ECO_HOLD_POST_MARGIN of a hold miss, in either mode and
# at either corner under that corner's own derates, one buffer in front of its pin, where the same
# endpoint's setup slack leaves room for it. Only the new buffers' nets, the nets that they cut, the
# nets of the cells placed again around the ECO's leftover route markers and the nets that those
# markers name lose their wires, so the route that follows is small.
#
# ECO_SOURCE names the routed database's folder (../eco), ECO_SIGNOFF_PARASITICS sign-off's
# parasitics of that database, ECO_HOLD_BUFFER the buffer.
source $::env(SCRIPTS_DIR)/load.tcl
# The ECO variant's report step writes no 6_final.sdc; its constraints are those of 6_1_fill.sdc.
load_design $::env(ECO_SOURCE)/6_final.odb $::env(ECO_SOURCE)/6_1_fill.sdc
source [file dirname [info script]]/region_claim.tcl
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set source_dir [file normalize $::env(RESULTS_DIR)/$::env(ECO_SOURCE)]
set post_margin [expr {[info exists ::env(ECO_HOLD_POST_MARGIN)] ? $::env(ECO_HOLD_POST_MARGIN) : 2.0}]
# setup room that a buffer needs at its endpoint, in ps, at the slow corner
set setup_room [expr {[info exists ::env(ECO_HOLD_SETUP_ROOM)] ? $::env(ECO_HOLD_SETUP_ROOM) : 30.0}]

# sign-off's extraction, which must be newer than the database; each file is read twice so that
# the nets it leaves unannotated can be counted
set signoff_dir $::env(ECO_SIGNOFF_PARASITICS)
foreach {corner name} {slow SS fast FF} {
  set file $signoff_dir/$name.spef
  if {![file exists $file] || [file mtime $file] < [file mtime $source_dir/6_final.odb]} {
    utl::error FLW 490 "eco_hold: $file is missing or older than the database"
  }
  read_spef -corner $corner $file
  read_spef -name $corner -corner $corner $file
  set report $::env(REPORTS_DIR)/eco_hold_annotation_$corner.rpt
  report_parasitic_annotation -name $corner -report_unannotated > $report
  set missed 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      incr missed
      continue
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr missed
    }
  }
  close $channel
  utl::info FLW 491 "eco_hold: $file leaves $missed routed nets unannotated at $corner"
  if {$missed > 20} {
    utl::error FLW 492 "eco_hold: $missed routed nets missed by $file, the net names do not match"
  }
}

# constraints by mode and corner role, as the ECO reads them
set ::clock_tree_built 1
set constraint_files [list func $::env(FLOW_SDC) shift [regsub {\.func\.sdc$} $::env(FLOW_SDC) .shift.sdc]]
if {[dict get $constraint_files shift] eq $::env(FLOW_SDC) || ![file exists [dict get $constraint_files shift]]} {
  error "eco_hold: no shift-mode constraints beside $::env(FLOW_SDC)"
}
foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    error "eco_hold: $name is set, and it would override the corner role that each pass names"
  }
}
proc eco_constraints {mode role} {
  global constraint_files
  set ::env(GRADE_CORNER) $role
  uplevel #0 [list source [dict get $constraint_files $mode]]
  # The functional mode keeps scan_en at 0. The shift mode, sourced over it, frees scan_en again,
  # and its budget stays behind in the functional mode, where it would time scan_en at 1.25 ns.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports $::env(REPAIR_FREE_PORTS)]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    unset_path_exceptions -through [get_pins {gen_tile*/scan_out*}]
    set probe [find_timing_paths -path_delay min -from [get_ports {scan_in[8]}]]
    if {![llength $probe] || [sta::time_sta_ui [[lindex $probe 0] slack]] > 1e6} {
      error "eco_hold: the shift mode leaves scan_in\[8\] untimed"
    }
  } elseif {[llength [find_timing_paths -path_delay max -from [get_ports scan_en]]]} {
    error "eco_hold: the functional mode times scan_en"
  }
}

proc hold_figures {label} {
  set figures {}
  foreach {mode role} {func slow shift slow func fast shift fast} {
    eco_constraints $mode $role
    set paths [find_timing_paths -path_delay min -corner $role -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]
    lappend figures [format "%s %s %.3f ps (%d endpoints below 0)" $mode $role [worst_slack -corner $role -min] [llength $paths]]
  }
  eco_constraints func slow
  lappend figures [format "setup %.1f ps slow, %.1f ps fast" [worst_slack -corner slow -max] [worst_slack -corner fast -max]]
  utl::info FLW 493 "eco_hold $label: [join $figures {; }]"
}

hold_figures "before"

# endpoints within the margin, each with its worst hold slack over modes and corners
set short [dict create]
foreach {mode role} {func slow shift slow func fast shift fast} {
  eco_constraints $mode $role
  foreach path [find_timing_paths -path_delay min -corner $role -slack_max $post_margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set pin [$path pin]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $short $name] || [lindex [dict get $short $name] 0] > $slack} {
      dict set short $name [list $slack $mode $role $pin]
    }
  }
}
eco_constraints func slow
utl::info FLW 494 "eco_hold: [dict size $short] endpoints within $post_margin ps of a hold miss"

# places, masters and pins before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set vias_before [lmap via [$block getVias] {$via getName}]

remove_fillers
global_route -start_incremental

# The scan-enable tree's nets are dont_touch, so that no repair rebuilds the tree. A hold buffer in
# front of one of its SE pins lifts that for its own insertion, and both nets keep it afterwards.
proc hold_buffer_at {pin name} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  if {$held} {
    $net setDoNotTouch 0
  }
  insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_BUFFER) -buffer_name $name -net_name ${name}_net
  if {$held} {
    $net setDoNotTouch 1
    [[sta::sta_to_db_pin $pin] getNet] setDoNotTouch 1
  }
}

set hold_count 0
set skipped 0
dict for {name item} $short {
  lassign $item slack mode role pin
  set setup_paths [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1]
  set setup [expr {[llength $setup_paths] ? [sta::time_sta_ui [[lindex $setup_paths 0] slack]] : 1e9}]
  if {$setup < $setup_room} {
    utl::warn FLW 495 [format "eco_hold: %s at %.3f ps hold (%s, %s) has %.1f ps of setup, under the %.0f ps room, left alone" \
      $name $slack $mode $role $setup $setup_room]
    incr skipped
    continue
  }
  hold_buffer_at $pin eco_post_hold_$hold_count
  utl::info FLW 496 [format "eco_hold: %s at %.3f ps hold (%s mode, %s corner), %.1f ps setup, gets eco_post_hold_%d" \
    $name $slack $mode $role $setup $hold_count]
  incr hold_count
}
global_connect

# The ECO's own route can end with markers that it could not clear (in the layout of the corner row
# and leaf repairs, shorts on M2 and M4 between cell pins in the north corridor at x = 125 to 127 um,
# y = 140 to 143 um, where the rows were full before the ECO put its slew splits among them). The
# cells within ECO_HOLD_SPREAD_REACH um of a marker (0.5 by default) are placed again with one free
# site on each side, so that their pins can be reached: in a fence (the corridor stages have theirs)
# on the nearest free sites of its rows as the new cells below, elsewhere by the legaliser with a
# padding, around the locked rest.
set route_report [file normalize $::env(REPORTS_DIR)/$::env(ECO_SOURCE)/5_eco_route_drc.rpt]
if {![file exists $route_report]} {
  error "eco_hold: $route_report does not exist"
}
set spread_reach [expr {round(([info exists ::env(ECO_HOLD_SPREAD_REACH)] ? $::env(ECO_HOLD_SPREAD_REACH) : 0.5) * $micron)}]
set marker_boxes {}
set channel [open $route_report]
foreach line [split [read $channel] \n] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend marker_boxes [list [expr {round($x0 * $micron) - $spread_reach}] [expr {round($y0 * $micron) - $spread_reach}] \
                               [expr {round($x1 * $micron) + $spread_reach}] [expr {round($y1 * $micron) + $spread_reach}]]
  }
}
close $channel
set spread {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"
      || [[$inst getMaster] getType] ne "CORE" || ![dict exists $before [$inst getName]]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach box $marker_boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
      lappend spread $inst
      break
    }
  }
}
foreach inst $spread {
  if {[$inst getGroup] eq "NULL"} {
    dpl::set_padding_inst $inst 1 1
  }
}
utl::info FLW 505 "eco_hold: [llength $marker_boxes] markers in the ECO's route report, [llength $spread] cells near them get a free site on each side"

# new cells: each one in a fence goes on the nearest free sites of its fence's rows and is locked
# like its neighbours (with a movable cell in a fence the legaliser places every member again and
# stops on the locked ones, DPL-0017); the rest are legalised around the old cells, which are locked
proc fence_rows {box} {
  global block
  set rows {}
  foreach row [$block getRows] {
    set extent [$row getBBox]
    if {[$extent yMin] >= [$box yMin] && [$extent yMax] <= [$box yMax]
        && [$extent xMax] > [$box xMin] && [$extent xMin] < [$box xMax]} {
      lappend rows $row
    }
  }
  return $rows
}

proc free_spot {row taken width target_x low high} {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set best ""
  set start $low
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
    lassign $span used_low used_high
    set gap_high [expr {min($used_low, $high)}]
    set first [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
    set last [expr {$origin + (($gap_high - $width - $origin) / $site) * $site}]
    if {$last >= $first} {
      set x [expr {$origin + (($target_x - $origin) / $site) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      if {$best eq "" || abs($x - $target_x) < abs($best - $target_x)} {
        set best $x
      }
    }
    set start [expr {max($start, $used_high)}]
  }
  return $best
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && $inst ni $spread
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  if {$group ne ""} {
    foreach box [$region getBoundaries] {
      lappend boxes [list $box $group]
    }
  }
}
set pending [dict create]
foreach inst [$block getInsts] {
  if {([dict exists $before [$inst getName]] && ($inst ni $spread || [$inst getGroup] eq "NULL"))
      || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set index 0
  foreach item $boxes {
    set box [lindex $item 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend pending $index $inst
      break
    }
    incr index
  }
}
set fenced 0
dict for {index arrivals} $pending {
  lassign [lindex $boxes $index] box group
  set rows [fence_rows $box]
  set waiting [dict create]
  foreach inst $arrivals {
    dict set waiting $inst 1
  }
  set taken [dict create]
  foreach row $rows {
    dict set taken $row {}
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[dict exists $waiting $inst] || [$bbox xMax] <= [$box xMin] || [$bbox xMin] >= [$box xMax]
        || [$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} {
      continue
    }
    foreach row $rows {
      set extent [$row getBBox]
      if {[$bbox yMax] > [$extent yMin] && [$bbox yMin] < [$extent yMax]} {
        dict lappend taken $row [list [$bbox xMin] [$bbox xMax]]
      }
    }
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  foreach inst $arrivals {
    lassign [$inst getLocation] target_x target_y
    set pad [expr {$inst in $spread ? $site_width : 0}]
    set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
    set best ""
    set nearest [lsort -integer -index 0 [lmap row $rows {
      list [expr {abs([lindex [$row getOrigin] 1] - $target_y)}] $row
    }]]
    foreach item $nearest {
      lassign $item distance row
      if {$best ne "" && $distance >= [lindex $best 0]} {
        break
      }
      set row_y [lindex [$row getOrigin] 1]
      set extent [$row getBBox]
      set x [free_spot $row [dict get $taken $row] $width $target_x \
        [expr {max([$extent xMin], [$box xMin])}] [expr {min([$extent xMax], [$box xMax])}]]
      if {$x ne ""} {
        set cost [expr {abs($x - $target_x) + abs($row_y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x $row_y]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 497 "eco_hold: no free sites for [$inst getName] in the fence of [$group getName]"
    }
    lassign $best cost row x y
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $pad}] $y
    dict lappend taken $row [list $x [expr {$x + $width}]]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    incr fenced
  }
}
utl::info FLW 498 "eco_hold: $fenced new cells and cells near the markers set in their fences"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $spread]} {
  set moved 0
  foreach inst $spread {
    if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr moved
    }
  }
  foreach inst $spread {
    dpl::set_padding_inst $inst 0 0
  }
  utl::info FLW 506 "eco_hold: $moved of the [llength $spread] cells near the markers moved"
}
check_placement -verbose

# A net keeps its wires only if its pins are the same and none of its cells moved or changed.
set touched {}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    lappend touched $net
  }
}
# The ECO's own route can end with markers that it could not clear in its last iterations (in the
# layout of the corner row and leaf repairs, five shorts on M2 and M4 in the north corridor at
# x = 125 to 127 um stayed from its 31st iteration on). The signal nets that its report names lose
# their wires too, so that the route below lays them afresh, as the ECO does with the flow's report.
set channel [open $route_report]
set marked 0
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
      incr marked
    }
  }
}
close $channel
utl::info FLW 504 "eco_hold: $marked signal nets named in the ECO's route report lose their wires"

set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 499 "eco_hold: $hold_count hold buffers, $skipped endpoints left for want of setup room, $new_cells new and $changed_cells moved or resized cells, [llength $touched] nets lose their wires"

# The global router reroutes the nets without wires around the routed rest. It sent four nets of the
# north corridor near the markers (one of them a two-pin net with 24 um between its pins) out of the
# corridor, down the west gap, along the south corridor and up the gap between tiles 0 and 1, since
# the corridor's global cells there count as full on M2 to M7; setup fell from +0.2 ps to -352 ps at
# SS. It did so with 20 overflow iterations and with none. A net whose guides reach over 15 um beyond
# its pins' box is named, and its guides are replaced by that box, widened by 1.14 um (two global
# cells), on M1 to M6, so that the detailed router lays it inside the corridor and settles the
# crowding where it lies.
set gr_iterations [expr {[info exists ::env(ECO_HOLD_GR_ITERATIONS)] ? $::env(ECO_HOLD_GR_ITERATIONS) : 0}]
global_route -end_incremental -congestion_iterations $gr_iterations -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
set reach [expr {round(15.0 * $micron)}]
set detours {}
set detour_nets {}
foreach net $touched {
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pins [$bpin getBBox]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set pin_box [list [tcl::mathfunc::min {*}[lmap b $pins {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $pins {$b yMin}]] \
                    [tcl::mathfunc::max {*}[lmap b $pins {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $pins {$b yMax}]]]
  set boxes [lmap guide $guides {$guide getBox}]
  set over [expr {max([lindex $pin_box 0] - [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]],
                      [lindex $pin_box 1] - [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]],
                      [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] - [lindex $pin_box 2],
                      [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]] - [lindex $pin_box 3])}]
  if {$over > $reach} {
    lappend detours [format "%s (%.1f um)" [$net getName] [expr {$over / $micron}]]
    lappend detour_nets [list $net $pin_box]
  }
}
set widen [expr {round(1.14 * $micron)}]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
foreach item $detour_nets {
  lassign $item net pin_box
  lassign $pin_box x0 y0 x1 y1
  set box [odb::new_Rect [expr {max($x0 - $widen, [$die xMin])}] [expr {max($y0 - $widen, [$die yMin])}] \
                         [expr {min($x1 + $widen, [$die xMax])}] [expr {min($y1 + $widen, [$die yMax])}]]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    set guide [odb::dbGuide_create $net $layer $layer $box 0]
    if {$name eq "M1"} {
      $guide setIsConnectedToTerm 1
    }
  }
}
if {[llength $detours]} {
  utl::warn FLW 507 "eco_hold: [llength $detours] rerouted nets had guides over 15 um beyond their pins, now their pins' box: [join [lrange $detours 0 9] {, }]"
} else {
  utl::info FLW 507 "eco_hold: no rerouted net has guides over 15 um beyond its pins ($gr_iterations overflow iterations)"
}
# The route ends at its 32nd iteration unless ECO_ROUTE_END_ITERATION names another (not the flow's
# DETAILED_ROUTE_END_ITERATION, which the flow always exports with its default of 64): the ECO's
# route past its 30th took up to 20 minutes an iteration and cleared nothing more. What it leaves,
# sign-off's DRC and LVS judge.
set end_iter 32
if {[info exists ::env(ECO_ROUTE_END_ITERATION)] && $::env(ECO_ROUTE_END_ITERATION) ne ""} {
  set end_iter $::env(ECO_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_hold_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $end_iter -drc_report_iter_step 2 -verbose 1
if {![design_is_routed]} {
  error "eco_hold: unrouted nets remain"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach via [$block getVias] {
  if {[$via getName] ni $vias_before && ![string match "[$block getName]_*" [$via getName]]} {
    utl::error FLW 500 "eco_hold: the pass added the block via [$via getName]"
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# figures after the route, on the flow's own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_hold_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_hold_routed.spef
}
hold_figures "after, flow extraction"
