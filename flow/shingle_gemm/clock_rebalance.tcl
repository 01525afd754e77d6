# clock balance on the global route
# The tree step balances the corridor taps against the tiles on placement parasitics. In the fourth
# pass the routed trunk then put the tile pins of the pairs 52 ps apart and the corridor flops 46 to
# 135 ps ahead of the tiles they exchange data with, where the estimate had them level. Here the
# global route's parasitics are read instead: the early tile pins get delay buffers until they
# meet the median pin, and each tap then gains or loses delay buffers until its flops meet the
# tile registers (that pin plus the tile's mean latency). Timing is repaired afterwards on the
# same parasitics.
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set step 20.0
set max_shift 4

set channel [open [file rootname $::env(TILE_SLOW_LIB)].latency]
set tile_latency [string trim [read $channel]]
close $channel

proc rebalance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc rebalance_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# register clock pins below a net, through buffers and clock gates
proc rebalance_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]] || [string match DLL* [$master getName]]} {
        lappend found $iterm
      } elseif {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend pending $gated
        }
      }
    }
  }
  return $found
}

proc rebalance_mean {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [rebalance_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# count delay buffers in front of a buffer's input, or as many taken out of those already there
proc rebalance_shift {buffer count} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  if {$count > 0} {
    set location [$buffer getLocation]
    for {set index 0} {$index < $count} {incr index} {
      set name "clk_balance_$::rebalance_count"
      incr ::rebalance_count
      set inst [odb::dbInst_create $block $::rebalance_master $name]
      set net [odb::dbNet_create $block "${name}_y"]
      $net setSigType CLOCK
      [$inst findITerm A] connect [$input getNet]
      [$inst findITerm Y] connect $net
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
      $input disconnect
      $input connect $net
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    return $count
  }
  set removed 0
  while {$removed < -$count} {
    set driver [rebalance_driver [$input getNet]]
    if {$driver eq ""} {
      break
    }
    set delay [$driver getInst]
    if {![regexp {^clk_(delay|balance)_} [$delay getName]] || [llength [[$input getNet] getITerms]] != 2} {
      break
    }
    set upstream [[$delay findITerm A] getNet]
    set old [$input getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $old
    $input connect $upstream
    incr removed
  }
  return [expr {-$removed}]
}
set ::rebalance_master $delay_master
set ::rebalance_count 0

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
set pin_buffers [lmap tile $tiles {[rebalance_driver [[$tile findITerm clk_core] getNet]] getInst}]
# taps: the trunk's last buffers, which drive no other trunk, drop or delay buffer
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_trunk_\d+$} [$inst getName]] || [[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_L"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set feeds_trunk 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [regexp {^clk_(trunk|delay|balance)_} [[$iterm getInst] getName]]} {
      set feeds_trunk 1
    }
  }
  set sinks [rebalance_sinks $output]
  if {!$feeds_trunk && [llength $sinks]} {
    lappend taps [list $inst $sinks]
  }
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  unset_timing_derate

  # Tile pins meet the median of the first round, and every tap the tile registers behind them. The
  # median, since one pin read 190 ps late before its net was routed again, and the latest pin then
  # pulled every other one up with it. No round moves a pin or tap by more than max_shift buffers.
  set pins [lmap tile $tiles {rebalance_arrival [$tile findITerm clk_core]}]
  if {!$round} {
    set sorted [lsort -real $pins]
    set middle [expr {[llength $sorted] / 2}]
    set pin_target [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2}]
    set target [expr {$pin_target + $tile_latency}]
  }
  set shifts {}
  foreach tile $tiles buffer $pin_buffers arrival $pins {
    set count [expr {int(floor(($pin_target - $arrival) / $step + 0.5))}]
    set count [expr {max(-$max_shift, min($max_shift, $count))}]
    utl::info FLW 461 [format "clock_rebalance: round %d, %s pin %.1f ps against %.1f, %+d buffers" \
      $round [$tile getName] $arrival $pin_target $count]
    lappend shifts $buffer $count
  }
  foreach item $taps {
    lassign $item tap sinks
    set mean [rebalance_mean $sinks]
    set count [expr {int(floor(($target - $mean) / $step + 0.5))}]
    set count [expr {max(-$max_shift, min($max_shift, $count))}]
    utl::info FLW 462 [format "clock_rebalance: round %d, %s %d registers at %.1f ps against %.1f, %+d buffers" \
      $round [$tap getName] [llength $sinks] $mean $target $count]
    lappend shifts $tap $count
  }

  # Only measured unless CLOCK_REBALANCE is 1. In the fifth pass the global route had detoured
  # the pair nodes' branches to the pin buffers of T1 and T2 round the north corridor's congestion
  # (214 ps of wire), and delaying every other tile to meet them would only have spread the fault.
  if {![info exists ::env(CLOCK_REBALANCE)] || !$::env(CLOCK_REBALANCE)} {
    break
  }
  set moves 0
  global_route -start_incremental
  foreach {buffer count} $shifts {
    incr moves [expr {abs([rebalance_shift $buffer $count])}]
  }
  detailed_placement
  global_route -end_incremental
  if {!$moves} {
    break
  }
}

# setup and hold on the global route, with the derates and the shift paths back
# As in the flow's own repair after global route, the resizer runs on fresh parasitics outside
# incremental routing, and its cells are legalised and routed afterwards. Slew is not repaired
# here: repair_design on the global route's parasitics had not finished its first 1,000 of 40,041
# nets after 30 minutes, so slew is left to the ECO on the routed database.
if {[info exists ::env(CLOCK_REBALANCE)] && $::env(CLOCK_REBALANCE)} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  unset_case_analysis [get_ports $::env(REPAIR_FREE_PORTS)]
  estimate_parasitics -global_routing
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  source $::env(FLOW_SDC)
}
