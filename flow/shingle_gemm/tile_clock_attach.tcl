set block [ord::get_db_block]

# insertion delay inside the tile, from its slow view
set channel [open $::env(TILE_SLOW_LIB)]
set text [read $channel]
close $channel
set body [string range $text [string first {pin("clk_core")} $text] end]
if {![regexp {max_clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $body -> tile_latency]} {
  error "tile_clock_attach: no clk_core insertion delay in $::env(TILE_SLOW_LIB)"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# flops whose clock comes through buffers alone, with their places
set register_flops {}
foreach iterm [flops_below [$block findNet clk_core]] {
  lappend register_flops [list $iterm {*}[inst_centre [$iterm getInst]]]
}

# Moves a clock pin onto the ancestor of a register leaf whose arrival is nearest the target, so
# that the flops behind the pin see about the same clock as that leaf's flops.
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

proc nearest_flop {flops x y {x_min ""} {x_max ""}} {
  set best ""
  foreach item $flops {
    lassign $item iterm flop_x flop_y
    if {$x_min ne "" && ($flop_x < $x_min || $flop_x > $x_max)} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

# tiles, beside the nearest corridor flop of their span
foreach name $::tile_clock_pins {
  set tile [$block findInst $name]
  set pin [$tile findITerm clk_core]
  set tile_box [$tile getBBox]
  set pin_box [$pin getBBox]
  set flop [nearest_flop $register_flops [$pin_box xCenter] [$pin_box yCenter] [$tile_box xMin] [$tile_box xMax]]
  if {$flop eq ""} {
    error "tile_clock_attach: no corridor flop beside $name"
  }
  attach $pin $flop $tile_latency
}

# clock gates
# The tree builder puts the gates on a short tree of their own, so their flops run hundreds of ps
# ahead of the rest. Each gate moves up its nearest register leaf by the delay of its own subtree.
set orphans {}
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
  set total 0.0
  foreach iterm $gated {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  set latency [expr {$total / [llength $gated] - [pin_arrival $clock_pin]}]
  lassign [inst_centre $inst] x y
  set old [attach $clock_pin [nearest_flop $register_flops $x $y] $latency]
  if {$old ne "NULL"} {
    lappend orphans [$old getName]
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
