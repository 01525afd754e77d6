set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc inst_xy {inst} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

proc clock_root {net} {
  # follow buffers and clock gates back to the clock port
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# columns of 5 um, walked down and up in turn
proc serpentine {insts east_first} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_xy $inst] x y
    set column [expr {int(floor($x / 5.0))}]
    lappend keyed [list $column $y $inst]
  }
  set columns [lsort -unique -integer [lmap item $keyed {lindex $item 0}]]
  if {$east_first} {
    set columns [lreverse $columns]
  }
  set ordered {}
  set down 1
  foreach column $columns {
    set members [lsearch -all -inline -index 0 -integer $keyed $column]
    set members [lsort -real -index 1 -[expr {$down ? "decreasing" : "increasing"}] $members]
    foreach item $members {
      lappend ordered [lindex $item 2]
    }
    set down [expr {!$down}]
  }
  return $ordered
}

# Flops of one clock branch stay together, so that a shift hop leaves a branch only between groups.
# Hops between the region's gated branches needed hold buffers for the skew between them.
proc branch_order {insts east_first} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set y 0.0
    foreach inst $members {
      set y [expr {$y + [lindex [inst_xy $inst] 1]}]
    }
    lappend keyed [list [expr {$y / [llength $members]}] $members]
  }
  set ordered {}
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    lappend ordered {*}[serpentine [lindex $item 1] $east_first]
  }
  return $ordered
}

# scan flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root [[$inst findITerm CLK] getNet]] {
    clk_core { lappend core_flops $inst }
    clk_reg { lappend reg_flops $inst }
    default { error "scan_stitch: no clock port found for [$inst getName]" }
  }
}

# synchroniser pairs
# Each first stage is followed by its own second stage, so the first stage feeds nothing but
# the next flop of its synchroniser.
# The scan swap leaves the flops in the top module, so synchroniser flops are found by the
# hierarchical name of their module instance.
set sync_paths {}
foreach module_inst [$block getModInsts] {
  set module [[$module_inst getMaster] getName]
  if {[string match gemm_sync* $module] || [string match gemm_reset_sync* $module]} {
    lappend sync_paths [$module_inst getHierarchicalName]
  }
}
proc owner_path {inst} {
  set name [$inst getName]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

set ::scan_second_of [dict create]
set ::scan_second_stages {}
foreach inst [concat $core_flops $reg_flops] {
  if {[owner_path $inst] ni $sync_paths} {
    continue
  }
  set pending [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || $sink eq $inst} {
          continue
        }
        set name [[$iterm getMTerm] getName]
        if {$name eq "D" && [string match SDF* [[$sink getMaster] getName]] && [owner_path $sink] eq [owner_path $inst]} {
          dict set ::scan_second_of $inst $sink
          lappend ::scan_second_stages $sink
        } elseif {[regexp {^(BUF|INV|HB)} [[$sink getMaster] getName]]} {
          lappend next [[$sink findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
}
utl::info FLW 401 "scan_stitch: [llength $core_flops] clk_core and [llength $reg_flops] clk_reg flops, [dict size $::scan_second_of] synchronisers"

proc place_pairs {order} {
  set second_of $::scan_second_of
  set second_stages $::scan_second_stages
  set result {}
  foreach inst $order {
    if {$inst in $second_stages} {
      continue
    }
    lappend result $inst
    if {[dict exists $second_of $inst]} {
      lappend result [dict get $second_of $inst]
    }
  }
  # a synchroniser never ends a chain
  set last [lindex $result end]
  if {$last in $second_stages || [dict exists $second_of $last]} {
    for {set index [expr {[llength $result] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $result $index]
      if {$inst ni $second_stages && ![dict exists $second_of $inst]} {
        set result [lreplace $result $index $index]
        lappend result $inst
        break
      }
    }
  }
  return $result
}

# tiles in chain order
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
set tile_box [[lindex $tiles 0] getBBox]
set tile_west [expr {[$tile_box xMin] / $micron}]
set tile_south [expr {[$tile_box yMin] / $micron}]
set tile_north [expr {[$tile_box yMax] / $micron}]

# clk_core flops by area
# Chains 0 to 3 sweep the north corridor and chains 4 to 7 the south one, east to west. The
# top region is split by height so that both halves get the same number of flops.
set north {}
set south {}
set region {}
foreach inst $core_flops {
  lassign [inst_xy $inst] x y
  if {$x < $tile_west} {
    lappend region [list $y $inst]
  } elseif {$y > $tile_north} {
    lappend north [list $x $inst]
  } elseif {$y < $tile_south} {
    lappend south [list $x $inst]
  } else {
    error "scan_stitch: [$inst getName] lies between the tiles"
  }
}
set region [lsort -real -index 0 -decreasing $region]
set half [expr {max(0, min([llength $region], ([llength $core_flops] + 1) / 2 - [llength $north]))}]
set north_region [lmap item [lrange $region 0 [expr {$half - 1}]] {lindex $item 1}]
set south_region [lmap item [lrange $region $half end] {lindex $item 1}]

set chains [dict create]
foreach {first pool region_part ends_south} [list 0 $north $north_region 0 4 $south $south_region 1] {
  set ordered [lmap item [lsort -real -index 0 -decreasing $pool] {lindex $item 1}]
  set region_order [branch_order $region_part 1]
  if {$ends_south} {
    set region_order [lreverse [branch_order $region_part 0]]
  }
  lappend ordered {*}$region_order
  for {set chain $first} {$chain < $first + 4} {incr chain} {
    dict set chains $chain {}
  }
  set index 0
  foreach inst $ordered {
    dict lappend chains [expr {$first + $index % 4}] $inst
    incr index
  }
}
dict set chains 8 [serpentine $reg_flops 0]
foreach chain [dict keys $chains] {
  dict set chains $chain [place_pairs [dict get $chains $chain]]
}

# new buffer beside a port
proc port_buffer {name bterm} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {max(int(0.54 * $micron), $x)}] [expr {max(int(0.54 * $micron), $y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  return $buffer
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Removes the buffers between a tile scan output and the port, which the RTL joined, and
# returns the port net with no driver.
proc cut_tile_return {tile_iterm bterm} {
  set port_net [$bterm getNet]
  set net $port_net
  while {[$tile_iterm getNet] ne $net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "scan_stitch: no buffer path from [$bterm getName] back to its tile"
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    set net $input_net
  }
  $tile_iterm disconnect
  if {$net ne $port_net} {
    if {[llength [$net getITerms]]} {
      error "scan_stitch: [$net getName] has other loads"
    }
    odb::dbNet_destroy $net
  }
  return $port_net
}

proc link {net inst} {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

# stitch
set listing [open $::env(WORK_HOME)/scan_chains.txt w]
puts $listing "# chain, position, element, pin; every SDFH stage returns QN, so each flop inverts"
set last_tile [lindex $tiles end]
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [dict get $chains $chain]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set position 0
  puts $listing "$chain [incr position] scan_in\[$chain\] port"
  if {$chain < 8} {
    foreach tile $tiles {
      set name [string map {\\ {}} [$tile getName]]
      puts $listing "$chain [incr position] $name scan_in\[$chain\]"
      puts $listing "$chain [incr position] $name scan_out\[$chain\]"
    }
    set tile_iterm [$last_tile findITerm "scan_out\[$chain\]"]
    set port_net [cut_tile_return $tile_iterm $out_bterm]
    set net [new_net "scan_tile_return_$chain"]
    $tile_iterm connect $net
  } else {
    set in_bterm [$block findBTerm "scan_in\[8\]"]
    set net [new_net "scan_in_buffered_8"]
    set buffer [port_buffer scan_in_buffer_8 $in_bterm]
    [$buffer findITerm A] connect [$in_bterm getNet]
    [$buffer findITerm Y] connect $net
    set port_net [$out_bterm getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  foreach flop $flops {
    link $net $flop
    set net [[$flop findITerm QN] getNet]
    puts $listing "$chain [incr position] [string map {\\ {}} [$flop getName]] QN"
  }
  set buffer [port_buffer "scan_out_buffer_$chain" $out_bterm]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts $listing "$chain [incr position] scan_out\[$chain\] port"
  utl::info FLW 402 "scan_stitch: chain $chain holds [llength $flops] top flops"
}
close $listing
