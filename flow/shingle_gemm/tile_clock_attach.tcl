set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# mean clock latency of the tile's registers at SS, written with its views from sign-off's parasitics
# The Liberty view gives only the longest and shortest clock paths (183 and 232 ps), and the flow's
# own extraction had put them 40 ps short.
set latency_file [file rootname $::env(TILE_SLOW_LIB)].latency
if {![file exists $latency_file]} {
  error "tile_clock_attach: $latency_file does not exist"
}
set channel [open $latency_file]
set tile_latency [string trim [read $channel]]
close $channel
if {![string is double -strict $tile_latency] || $tile_latency <= 0} {
  error "tile_clock_attach: no latency in $latency_file"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals are compared without derates, as the tile's latency is. The SDC is read again afterwards.
unset_timing_derate

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock pins of the flops below a net, through tree buffers
proc flops_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]]} {
        lappend found $iterm
      } elseif {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Moves a clock pin onto the ancestor of a register leaf whose arrival is nearest the target.
proc attach {pin leaf_flop latency} {
  set target [expr {[pin_arrival $leaf_flop] - $latency}]
  set net [$leaf_flop getNet]
  set chosen ""
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    set arrival [expr {$driver eq "" ? 0.0 : [pin_arrival $driver]}]
    if {$chosen eq "" || abs($arrival - $target) < abs($chosen_arrival - $target)} {
      set chosen $net
      set chosen_arrival $arrival
    }
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
  }
  $pin connect $chosen
  utl::info FLW 431 [format "clock_attach: %s on %s, driver arrival %.1f ps for a target of %.1f ps" \
    [[$pin getInst] getName] [$chosen getName] $chosen_arrival $target]
  return $old
}

proc nearest_flop {flops x y} {
  set best ""
  foreach item $flops {
    lassign $item iterm flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

# Puts count buffers in front of the input of a tree buffer, beside it.
proc delay_before {buffer count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set input [$buffer findITerm A]
  lassign [inst_centre $buffer] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "clk_delay_$::clock_delay_count"
    incr ::clock_delay_count
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_y"]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$input getNet]
    [$inst findITerm Y] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $input disconnect
    $input connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}
set ::clock_delay_count 0

# tiles on the node of their pair
set tiles {}
foreach name $::tile_clock_pins {
  set tile [$block findInst $name]
  lappend tiles [list [[$tile getBBox] xMin] $tile]
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
# Each tile pin gets a buffer of its own beside it on the node. With both pins straight on the node,
# 55 um of low metal to each gave 90 ps of slew at global route against the 40 ps limit.
set pin_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach tile $tiles index [lsearch -all $tiles *] {
  set node [lindex $::clock_pair_nodes [expr {$index / 2}]]
  set pin [$tile findITerm clk_core]
  set name "clk_tile_pin_$index"
  set buffer [odb::dbInst_create $block $pin_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_y"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $node
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $pin connect $net
  # just outside the tile, above or below its pin
  set box [$pin getBBox]
  set tile_box [$tile getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] >= ([$tile_box yMin] + [$tile_box yMax]) / 2} {
    set y [expr {[$tile_box yMax] + int(0.54 * $micron)}]
  } else {
    set y [expr {[$tile_box yMin] - int(0.54 * $micron) - [$pin_buffer_master getHeight]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 432 "clock_attach: [$tile getName] on [$node getName] through $name"
}

# The corridor flops of a pair are delayed to the tile flops, which see the node plus the tile's own
# insertion delay, and the top region to their mean. The first round adds whole buffers of an
# assumed delay below the gap; later rounds size the rest by the delay that one buffer gave.
proc tap_buffer {net} {
  return [[net_driver $net] getInst]
}
set step 20.0
set last [dict create]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moves 0
  set measured {}
  set targets {}
  set groups {}
  for {set pair 0} {$pair < [llength $::clock_pair_nodes]} {incr pair} {
    set pins {}
    foreach tile [lrange $tiles [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      lappend pins [$tile findITerm clk_core]
    }
    set target [expr {[mean_arrival $pins] + $tile_latency}]
    lappend targets $target
    foreach tap [list [lindex $::clock_north_taps $pair] [lindex $::clock_south_taps $pair]] {
      lappend groups [list $tap $target]
    }
  }
  set region_target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
  lappend groups [list $::clock_region_tap $region_target]
  foreach group $groups {
    lassign $group tap target
    set flops [flops_below $tap]
    if {![llength $flops]} {
      continue
    }
    set mean [mean_arrival $flops]
    if {[dict exists $last $tap]} {
      lassign [dict get $last $tap] before added
      lappend measured [expr {($mean - $before) / $added}]
      dict unset last $tap
    }
    set count [expr {int(floor(($target - $mean) / $step + ($round ? 0.5 : 0.0)))}]
    utl::info FLW 433 [format "clock_balance: round %d, %s %.1f ps against %.1f, %d buffers" \
      $round [$tap getName] $mean $target [expr {max(0, $count)}]]
    if {$count > 0} {
      delay_before [tap_buffer $tap] $count
      dict set last $tap [list $mean $count]
      incr moves $count
    }
  }
  if {!$moves} {
    break
  }
  if {[llength $measured]} {
    set step [expr {max(5.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
  }
}

# clock gates
# The tree builder puts the gates on a short tree of their own, so their flops run hundreds of ps
# ahead of the rest. Each gate moves up its nearest register leaf by the delay of its own subtree,
# once the taps are balanced, so that the delay buffers in front of a tap count for its gates too.
set register_flops {}
foreach iterm [flops_below $::clock_region_tap] {
  lappend register_flops [list $iterm {*}[inst_centre [$iterm getInst]]]
}
# A gate moved far up the tree gets a longer input wire and a slower input slew, so its own delay
# grows. The move is measured again and repeated until no gate changes net.
set orphans {}
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set gated [flops_below $gated_net]
    if {![llength $gated]} {
      continue
    }
    set latency [expr {[mean_arrival $gated] - [pin_arrival $clock_pin]}]
    lassign [inst_centre $inst] x y
    set old [attach $clock_pin [nearest_flop $register_flops $x $y] $latency]
    if {$old ne [$clock_pin getNet]} {
      incr moved
      if {$old ne "NULL"} {
        lappend orphans [$old getName]
      }
    }
  }
  utl::info FLW 434 "clock_attach: pass $pass moved $moved clock gates"
  if {!$moved} {
    break
  }
}

# one driver for each cluster of gates that shares a distant net
# The seventeen gates of the result buffer sit together 65 um from the driver of the net they join.
# Sharing that wire, their clock pins saw 340 ps of slew at SS and their registers ran 100 ps behind
# the rest of the region. Gates far apart keep the net, since a driver between them delays them all.
# The gates on one net are therefore split into clusters (a gate joins a cluster when it stands
# within 15 um of one of its gates), and each cluster whose centre lies 20 um or more from the net's
# driver gets a driver of its own at that centre (a lone gate only beyond 50 um). In the seventh pass the result port's two entry
# gates, 85 um south of the driver and 40 um from the other entries, kept all nineteen gates on one
# net, and their clock pins read 132.5 ps at SS. A cluster further than 50 um gets its driver
# halfway along, so that neither wire is longer than the entries' 50 um.
proc gate_clusters {gates reach} {
  set clusters {}
  foreach gate $gates {
    lassign [inst_centre $gate] x y
    set joined {}
    set rest {}
    foreach cluster $clusters {
      set near 0
      foreach other $cluster {
        lassign [inst_centre $other] other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $cluster]
      } else {
        lappend rest $cluster
      }
    }
    set clusters [concat $rest [list [concat $joined [list $gate]]]]
  }
  return $clusters
}

set driver_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set gate_drivers 0
dict for {name gates} $groups {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  lassign [inst_centre [$driver getInst]] driver_x driver_y
  foreach cluster [gate_clusters $gates [expr {15 * $micron}]] {
    set sum_x 0
    set sum_y 0
    foreach gate $cluster {
      lassign [inst_centre $gate] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    # A lone gate, or a cluster that is the net's only load, gains nothing from a driver at its own
    # place, only the driver's delay.
    if {$distance < 20 * $micron || (([llength $cluster] == 1 || [llength $cluster] == $loads) && $distance <= 50 * $micron)} {
      continue
    }
    if {$distance > 50 * $micron} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set local [odb::dbInst_create $block $driver_master "clk_gate_driver_$gate_drivers"]
    set local_net [odb::dbNet_create $block "clk_gate_driver_${gate_drivers}_y"]
    $local_net setSigType CLOCK
    [$local findITerm A] connect $net
    [$local findITerm Y] connect $local_net
    [$local findITerm VDD] connect [$block findNet VDD]
    [$local findITerm VSS] connect [$block findNet VSS]
    foreach gate $cluster {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $local_net
    }
    $local setLocation $x $y
    $local setPlacementStatus PLACED
    utl::info FLW 435 [format "clock_attach: clk_gate_driver_%d drives %d gates on %s, %.0f um from its driver, placed %s" \
      $gate_drivers [llength $cluster] $name [expr {$distance / $micron}] \
      [expr {$distance > 50 * $micron ? "halfway" : "at their centre"}]]
    incr gate_drivers
  }
}

# tree buffers left without loads
foreach name [lsort -unique $orphans] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The estimator keeps its own copy of the nets and stops repair with EST-0104 after edits in odb.
estimate_parasitics -placement
