source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# routed parasitics, read for each corner
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_start.spef

# signal nets whose far loads see too slow an edge
# The flow's repair on the routed tile (an earlier ECO) buffered such a net, and its own new wires
# then missed by more (79.8 ps). Here a buffer at the centre of the far half of the loads takes that
# half, and only the driver's net and the buffer's are routed again.
set limit $::env(SIGNAL_SPLIT_SLEW)
set splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 4} {
    continue
  }
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$worst > $limit} {
    lappend splits [list $net $driver $loads $worst]
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set touched {}
set index 0
foreach split $splits {
  lassign $split net driver loads worst
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] driver_x driver_y
  set ranked {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]

  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SIGNAL_SPLIT_BUFFER)] "signal_split_$index"]
  set copy_net [odb::dbNet_create $block "signal_split_${index}_y"]
  set input_net $net
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  [$copy findITerm VDD] connect [$block findNet VDD]
  [$copy findITerm VSS] connect [$block findNet VSS]
  set sum_x 0
  set sum_y 0
  foreach item $far {
    set iterm [lindex $item 1]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  lappend touched $net $copy_net $input_net
  utl::info FLW 492 [format "signal_split: %s, worst input slew %.1f ps, %d of %d loads to signal_split_%d" \
    [$net getName] $worst [llength $far] [llength $loads] $index]
  incr index
}
if {!$index} {
  error "signal_split: no signal net over $limit ps"
}
global_connect

# legalise the buffers around the others, which keep their places
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# nets of moved cells lose their wires too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched,
# next to a new cell. Its message names the pin only in the log, so every net of the cells within
# 5 um of a new buffer loses its wires and the route runs again.
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {$attempt >= 2 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set reach [expr {round(5.0 * $micron) * ($attempt + 1)}]
  set freed 0
  foreach copy [$block getInsts] {
    if {![string match signal_split_* [$copy getName]]} {
      continue
    }
    set box [$copy getBBox]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
          || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
  }
  utl::warn FLW 493 "signal_split: detailed route stopped ($message), $freed nets near the copies lose their wires"
}
if {![design_is_routed]} {
  error "signal_split: unrouted nets remain"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
