source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE)/6_final.odb $::env(ECO_SOURCE)/6_final.sdc
source [file dirname [info script]]/region_claim.tcl
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set source_dir [file normalize $::env(RESULTS_DIR)/$::env(ECO_SOURCE)]

# data slew at the slow corner and worst slack at both corners
# The checker's own list of pins over a limit is read back from its report, with the SDC's data
# limit lowered for the call and set again after it. The report holds clock pins under the data
# limit too, so they are dropped here. The result maps each data net to its worst pin.
proc slew_violations {limit} {
  global grade_data_slew
  set report $::env(REPORTS_DIR)/eco_slew.rpt
  set_max_transition $limit [current_design]
  set_max_transition -data_path $limit [all_clocks]
  report_check_types -max_slew -violators -corner slow > $report
  set_max_transition $grade_data_slew [current_design]
  set_max_transition -data_path $grade_data_slew [all_clocks]

  set nets {}
  set unknown 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      incr unknown
      continue
    }
    if {[sta::is_clock $pin]} {
      continue
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
      dict set nets $net $slew
    }
  }
  close $channel
  if {$unknown} {
    utl::warn FLW 471 "eco_timing: $unknown pins of the slew report not found by name, left out"
  }
  return $nets
}

# Each corner's hold is read under its own role's derates and in both modes; the session is left
# with the functional constraints of the slow role, as the setup repair reads them.
proc eco_figures {label} {
  global grade_data_slew
  set nets [slew_violations $grade_data_slew]
  set worst_slew 0.0
  foreach slew [dict values $nets] {
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  set setup_slow [worst_slack -corner slow -max]
  set setup_fast [worst_slack -corner fast -max]
  set hold {}
  foreach {mode role} {func slow shift slow func fast shift fast} {
    eco_constraints $mode $role
    lappend hold [worst_slack -corner $role -min]
  }
  eco_constraints func slow
  utl::info FLW 463 [format "eco_timing %s: setup %.1f / %.1f ps, hold func %.1f / %.1f ps, hold shift %.1f / %.1f ps (slow / fast, each at its role's derates), %d data nets over %.0f ps at slow, worst %.1f ps" \
    $label $setup_slow $setup_fast [lindex $hold 0] [lindex $hold 2] [lindex $hold 1] [lindex $hold 3] \
    [dict size $nets] $grade_data_slew $worst_slew]
}

# routed parasitics
# Sign-off's extraction is preferred where it is newer than the database. Its export renames the
# escaped nets (a\/b becomes a/b) and divides with '|', so the nets it leaves unannotated are
# counted, partly annotated ones too. Only routed nets count, since dummy clock loads and a few
# ports have no wire. The count covers the first corner only unless the parasitics carry a name,
# and named ones are not timed, so each file is read twice.
proc read_parasitics {files} {
  global block
  foreach {corner file} $files {
    read_spef -corner $corner $file
    read_spef -name $corner -corner $corner $file
    set report $::env(REPORTS_DIR)/eco_annotation_$corner.rpt
    report_parasitic_annotation -name $corner -report_unannotated > $report
    set missed 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [sta::find_pin $name]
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
    utl::info FLW 464 "eco_timing: $file leaves $missed routed nets unannotated at $corner"
    if {$missed > 20} {
      utl::error FLW 465 "eco_timing: $missed routed nets missed by $file, the net names do not match"
    }
  }
}

set signoff_dir [file normalize [file dirname [info script]]/../../build/signoff/shingle_gemm/parasitics]
if {[info exists ::env(ECO_SIGNOFF_PARASITICS)]} {
  set signoff_dir $::env(ECO_SIGNOFF_PARASITICS)
}
set parasitics [list slow $signoff_dir/SS.spef fast $signoff_dir/FF.spef]
foreach {corner file} $parasitics {
  if {![file exists $file] || [file mtime $file] < [file mtime $source_dir/6_final.odb]} {
    utl::warn FLW 466 "eco_timing: NO SIGN-OFF PARASITICS newer than the database in $signoff_dir, the repair runs on the flow's own extraction"
    set parasitics [list slow $source_dir/6_final.spef fast $source_dir/6_final.spef]
    break
  }
}
read_parasitics $parasitics

# port budgets against the routed tree, shift paths too
set ::clock_tree_built 1
set constraint_files [list func $::env(FLOW_SDC) shift [regsub {\.func\.sdc$} $::env(FLOW_SDC) .shift.sdc]]
if {[dict get $constraint_files shift] eq $::env(FLOW_SDC) || ![file exists [dict get $constraint_files shift]]} {
  error "eco_timing: no shift-mode constraints beside $::env(FLOW_SDC)"
}
foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    error "eco_timing: $name is set, and it would override the corner role that each repair names"
  }
}
# Sourcing a mode's constraints on top of another's keeps the other's exceptions, so the shift mode
# takes back the three exceptions that only the functional mode has (the scan ports and the tiles'
# chain outputs), and the path from scan_in[8] must then be timed.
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
      error "eco_timing: the shift mode leaves scan_in\[8\] untimed"
    }
  } elseif {[llength [find_timing_paths -path_delay max -from [get_ports scan_en]]]} {
    error "eco_timing: the functional mode times scan_en"
  }
}

eco_constraints func slow
eco_figures "before, [file dirname [lindex $parasitics 1]]"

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

# slew splits
# The target is 5% under the data limit, for the nets that the ECO routes again beside the splits; a
# split net itself falls far under it, since the slew of a wire goes with the square of its length.
# (With 10%, on the eleventh pass, 460 nets were over the target against 116 over the limit, and
# the worst 300 were split, most in the crowded region by the weight FIFO.) Each
# net over it gets a buffer for the far half of its loads, placed at their centre, or on the far
# load nearest that centre where the centre falls on a macro. A net with one load gets its buffer
# halfway along.
# ECO_SLEW_SPLITS=0 leaves the splits out and runs the hold and setup part alone. On the eighth
# pass the 1,792 splits left 4,791 nets without wires, and the incremental global route stalled on
# them as on the fourth and sixth passes.
set slew_target [expr {0.95 * $grade_data_slew}]
if {[info exists ::env(ECO_SLEW_SPLITS)] && !$::env(ECO_SLEW_SPLITS)} {
  set split_nets {}
  utl::warn FLW 475 "eco_timing: slew splits left out (ECO_SLEW_SPLITS=0)"
} else {
  set split_nets [slew_violations $slew_target]
}

# The incremental global route ended within a minute at 1,106 nets without wires (the eighth pass's
# hold-only run) and stalled at 4,791, so only the worst nets up to ECO_SLEW_SPLIT_LIMIT are split,
# and the rest stay over the limit for sign-off to report.
set split_limit [expr {[info exists ::env(ECO_SLEW_SPLIT_LIMIT)] ? $::env(ECO_SLEW_SPLIT_LIMIT) : 300}]
if {[dict size $split_nets] > $split_limit} {
  set ranked [lsort -real -decreasing -stride 2 -index 1 $split_nets]
  utl::warn FLW 477 "eco_timing: [dict size $split_nets] nets over the slew target, the worst $split_limit split"
  set split_nets [lrange $ranked 0 [expr {2 * $split_limit - 1}]]
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc on_macro {x y} {
  global macros
  foreach box $macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set buffer_master [[ord::get_db] findMaster $::env(SIGNAL_SPLIT_BUFFER)]
set touched {}
set split_count 0
dict for {net slew} $split_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [$net isDoNotTouch]} {
    utl::warn FLW 467 [format "slew split: %s (%.1f ps) is dont_touch or has no cell driver or no load, left alone" [$net getName] $slew]
    continue
  }
  lassign [$driver getAvgXY] -> driver_x driver_y
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] -> x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]

  set sum_x 0
  set sum_y 0
  foreach item $far {
    incr sum_x [lindex $item 2]
    incr sum_y [lindex $item 3]
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  if {[llength $loads] == 1} {
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  if {[on_macro $x $y] || $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    set nearest ""
    foreach item $far {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [lindex $item 2] [lindex $item 3]]
      }
    }
    lassign $nearest -> x y
  }

  set name slew_split_$split_count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set buffer_net [odb::dbNet_create $block ${name}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach item $far {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend touched $net $buffer_net
  utl::info FLW 468 [format "slew split: %s, %.1f ps, %d of %d loads to %s at (%.1f, %.1f)" \
    [$net getName] $slew [llength $far] [llength $loads] $name [expr {$x / $micron}] [expr {$y / $micron}]]
  incr split_count
}
global_connect

# hold, then setup
# The grade's derates differ by corner role (late clock 1.13 at the slow corner, 1.05 at the fast
# one), and a timing session holds one set of derates for all its corners. With the slow role's set,
# as the flow's constraints load it, the fast corner's hold is judged against a 1.13 late clock: on
# the eleventh pass the ECO read -35.3 ps and 624 endpoints under its margin at the fast corner,
# where sign-off read -13.4 ps, and the repair placed 1,060 buffers. So hold is repaired with the
# fast role's derates for the fast corner, and the endpoints left short at the slow corner under the
# slow role's derates each get one buffer by pin. Both modes are repaired, since the functional
# constraints leave the scan ports out of timing (the shift mode's hold miss on the eleventh pass was
# scan_in[8] into the register block).
# The margin covers the new buffers' own wires only, since the timing reads sign-off's extraction of
# the routed database; the flow's 10 ps margin is for estimates before routing.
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

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 4}]
set_dont_use $::env(DONT_USE_CELLS)
# The hold buffers are taken from the regular threshold voltage, which gives the most delay per cell
# and so the fewest new cells.
set hold_fast_masters [get_lib_cells -quiet {*/*_75t_L */*_75t_SL}]
set_dont_use $hold_fast_masters
set hold_count 0
foreach mode {func shift} {
  eco_constraints $mode fast
  utl::info FLW 480 [format "eco_timing: %s mode, fast role: hold %.1f ps at the fast corner before its repair" \
    $mode [worst_slack -corner fast -min]]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}
unset_dont_use $hold_fast_masters
set_dont_use $::env(DONT_USE_CELLS)

# Cells that the repair resized get their old masters back, so that every old cell keeps its size
# and place. The endpoints that this leaves short, like those that the repair could not reach
# (RSZ-0064), get one buffer each in front of the pin.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    incr restored
  }
}
utl::info FLW 472 "eco_timing: $restored cells resized by the hold repair set back"
foreach {mode role corner} {func fast fast shift fast fast func slow slow shift slow slow} {
  eco_constraints $mode $role
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path pin]
    hold_buffer_at $pin eco_hold_$hold_count
    utl::info FLW 469 [format "hold: %s at %.1f ps (%s mode, %s corner) gets eco_hold_%d" \
      [get_full_name $pin] [sta::time_sta_ui [$path slack]] $mode $corner $hold_count]
    incr hold_count
  }
}
eco_constraints func slow
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

# fenced cells
# With a movable cell in a fence, the legaliser places every member of that fence again, and it
# stops on the locked ones (DPL-0017). So each new cell in a fence is set here on the nearest
# free sites of the fence's rows, joins the fence and is locked like its neighbours.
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

# legalise new cells around the old ones, which are locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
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
  if {[dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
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
  foreach inst $arrivals {
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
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
      utl::error FLW 473 "eco_timing: no free sites for [$inst getName] in the fence of [$group getName]"
    }
    lassign $best cost row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    dict lappend taken $row [list $x [expr {$x + $width}]]
    $group addInst $inst
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    incr fenced
  }
}
utl::info FLW 474 "eco_timing: $fenced new cells set in their fences"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net keeps its wires only if its pins are the same and none of its cells moved or changed.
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
# The flow's own route ended with markers it could not clear in its last iterations (on the tenth
# pass 3 or 4 from its 22nd iteration on, shorts of signal wires on M4 against the M5 straps' via
# stacks). Those signal nets lose their wires too, so that the route below lays them afresh.
set route_report [file normalize $::env(REPORTS_DIR)/$::env(ECO_SOURCE)/5_route_drc.rpt]
if {![file exists $route_report]} {
  error "eco_timing: $route_report does not exist"
}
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
utl::info FLW 479 "eco_timing: $marked signal nets named in the flow's route report lose their wires"

set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 461 "eco_timing: $split_count slew splits, $hold_count hold buffers by pin, $new_cells new and $changed_cells moved or resized cells, [llength $touched] nets lose their wires"

# new cells by 10 um square, densest first, to judge the edit against the route's crowded spots
set bins [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![string match *FILL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict incr bins "[expr {int($x / $micron / 10) * 10}],[expr {int($y / $micron / 10) * 10}]"
  }
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $bins]
utl::info FLW 481 "eco_timing: new cells by 10 um square (x,y count): [lrange $ranked 0 39]"
eco_figures "after the edits, new nets without wires"
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  utl::warn FLW 482 "eco_timing: stopped before the route (ECO_STOP_BEFORE_ROUTE), nothing written"
  exit 1
}

# In the runs on the fourth and sixth passes the incremental route spent over 37 minutes on one
# thread in its overflow loop (mazeRouteMSMD under updateDirtyRoutes) with about 10,000 dirty nets
# and never ended. Its overflow iterations are bounded here, and what overflow is left goes to the
# detailed router, which reports any marker it cannot clear.
global_route -end_incremental -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched.
# Every net of the cell it names loses its wires, or, where the message names none, every net of
# the cells within reach of a new cell, and the route runs again.
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_boxes [$inst getBBox]
  }
}
# The route ends at its 24th iteration unless ECO_ROUTE_END_ITERATION names another (not the flow's
# DETAILED_ROUTE_END_ITERATION, which the flow always exports with its default of 64). Started at
# 3c91ddb it ran to its 30th iteration in 47 minutes, then held five shorts from its 31st to its 46th
# and took up to 20 minutes an iteration in its stubborn-tile passes; the markers it leaves are named
# in its report, whose nets the hold pass lays afresh. Its markers are written every second iteration
# too (5_eco_route_drc.rpt-<n>), since the final report alone is written only at its end.
set eco_end_iter 24
if {[info exists ::env(ECO_ROUTE_END_ITERATION)] && $::env(ECO_ROUTE_END_ITERATION) ne ""} {
  set eco_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
                 -output_maze $::env(RESULTS_DIR)/maze.log \
                 -droute_end_iter $eco_end_iter -drc_report_iter_step 2 -verbose 1} message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  # The error that catch returns holds only the message's code, so the pin is read from the line
  # that the router wrote to this step's log. On the eleventh pass the code alone named no cell, and
  # the fallback below freed the wires of 31,805 cells, most of the top.
  set text $message
  flush stdout
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "eco_timing"}]
  if {[info exists ::env(LOG_DIR)] && [file exists [file join $::env(LOG_DIR) $stem.log]]} {
    set log [file join $::env(LOG_DIR) $stem.log]
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[string match {*ERROR DRT-1231*} $line]} {
        set text $line
      }
    }
    close $channel
  }
  set named {}
  foreach word [regexp -all -inline {[^\s,;:()]+} $text] {
    foreach form [list $word [string map {\\ {}} $word]] {
      foreach candidate [list [regsub {/[^/]*$} $form {}] $form] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
          lappend named $inst
        }
      }
    }
  }
  if {![llength $named]} {
    set reach [expr {round(5.0 * $micron) * ($attempt + 1)}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      foreach box $new_boxes {
        if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach
            && [$other yMax] >= [$box yMin] - $reach && [$other yMin] <= [$box yMax] + $reach} {
          lappend named $inst
          break
        }
      }
    }
  }
  set freed 0
  foreach inst [lsort -unique $named] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  utl::warn FLW 462 "eco_timing: detailed route stopped ($message), $freed nets of [llength [lsort -unique $named]] cells lose their wires"
  if {!$freed} {
    error $message
  }
}
if {![design_is_routed]} {
  error "eco_timing: unrouted nets remain"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The top's supply vias carry its own name (post_pdn.tcl), so that the merged GDS keeps the tile's
# vias of the same size apart from them. A block via added under another name would undo that.
foreach via [$block getVias] {
  if {[$via getName] ni $vias_before && ![string match "[$block getName]_*" [$via getName]]} {
    utl::error FLW 470 "eco_timing: the ECO added the block via [$via getName]"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# figures after the route, on an extraction as the final report makes it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
read_parasitics [list slow $::env(RESULTS_DIR)/eco_routed.spef fast $::env(RESULTS_DIR)/eco_routed.spef]
eco_figures "after, flow extraction"
