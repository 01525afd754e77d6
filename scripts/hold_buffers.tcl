proc fail {message} {
  puts "hold-buffers: FAILED, $message"
  exit 1
}

# inputs
foreach name {HOLD_ODB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_path $::env(HOLD_ODB)
set before_path [expr {[info exists ::env(HOLD_BEFORE_ODB)] ? $::env(HOLD_BEFORE_ODB) : ""}]
set report_path $::env(REPORT)
set csv_path "[file rootname $report_path].csv"
foreach path [list $odb_path $before_path] {
  if {$path ne "" && ![file readable $path]} {
    fail "$path cannot be read"
  }
}

# instances that exist before repair
set before_names [dict create]
if {$before_path ne ""} {
  set before_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $before_db $before_path} message] || [$before_db getChip] eq "NULL"} {
    fail "$before_path is not a database ($message)"
  }
  foreach inst [[[$before_db getChip] getBlock] getInsts] {
    dict set before_names [$inst getName] 1
  }
  odb::dbDatabase_destroy $before_db
}

if {[catch {read_db $odb_path} message]} {
  fail "$odb_path is not a database ($message)"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# tiles and zones
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
if {![llength $tiles]} {
  fail "$odb_path holds no gemm_tile"
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
set tile_label [dict create]
foreach tile $tiles index [lsearch -all $tiles *] {
  dict set tile_label [$tile getName] "T$index"
}
set first_box [[lindex $tiles 0] getBBox]
set tile_west [$first_box xMin]
set tile_south [$first_box yMin]
set tile_north [$first_box yMax]
set pitch [expr {[[[lindex $tiles 1] getBBox] xMin] - $tile_west}]
set gap [expr {$pitch - [$first_box getDX]}]

proc zone_of {x y} {
  if {$x < $::tile_west} {
    return region
  } elseif {$y >= $::tile_north} {
    return north
  } elseif {$y <= $::tile_south} {
    return south
  }
  return tiles
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cell kinds
proc master_name {inst} {
  return [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}
# An inverter only turns the polarity (every top flop has QN alone), so the walks pass through it.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [master_name $inst]]
}
proc is_gate {inst} {
  return [string match ICG* [master_name $inst]]
}
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_gate $inst] && [$master findMTerm CLK] ne "NULL"}]
}
proc is_tile {inst} {
  return [expr {[master_name $inst] eq "gemm_tile"}]
}
proc is_macro {inst} {
  return [string match fakeregfile* [master_name $inst]]
}

proc bus_name {name} {
  regsub {\\?\[[0-9]+\\?\]$} $name {} name
  return $name
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}
proc is_bterm {object} {
  return [string match *dbBTerm* $object]
}

# trunk nets by place
# A trunk net is a tap when it drives no further trunk, delay or tile pin buffer.
set trunk_label [dict create]
foreach net [$block getNets] {
  if {![regexp {^clk_trunk_[0-9]+_y$} [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [is_bterm $driver]} {
    continue
  }
  lassign [centre [$driver getInst]] x y
  set zone [zone_of $x $y]
  if {$zone eq "region"} {
    set place region
  } else {
    set tile [expr {min([llength $tiles] - 1, max(0, int(floor(($x - $tile_west + $gap / 2.0) / $pitch))))}]
    set pair [expr {$tile / 2}]
    set place [format "%s%d%d" [string toupper [string index $zone 0]] [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  }
  set tap 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^clk_(trunk|delay|tile_pin)_} [[$iterm getInst] getName]]} {
      set tap 0
    }
  }
  dict set trunk_label [$net getName] [expr {$tap ? $place : "$place [$net getName]"}]
}

# branch of a clock pin: the trunk tap or port behind it and the nearest clock gate
set branch_cache [dict create]
proc clock_branch {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list unclocked ""]
  }
  set start [$net getName]
  if {[dict exists $::branch_cache $start]} {
    return [dict get $::branch_cache $start]
  }
  set gate ""
  set branch ""
  for {set depth 0} {$depth < 64 && $branch eq ""} {incr depth} {
    if {[dict exists $::trunk_label [$net getName]]} {
      set branch [dict get $::trunk_label [$net getName]]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set branch "undriven [$net getName]"
    } elseif {[is_bterm $driver]} {
      set branch [$driver getName]
    } else {
      set inst [$driver getInst]
      if {[is_gate $inst]} {
        if {$gate eq ""} {
          set gate [regsub {/gate$} [$inst getName] {}]
        }
        set input [$inst findITerm CLK]
      } else {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set branch "logic [$inst getName]"
      } else {
        set net [$input getNet]
      }
    }
  }
  set result [list [expr {$branch eq "" ? "deep $start" : $branch}] $gate]
  dict set ::branch_cache $start $result
  return $result
}

# clock pin that times a data pin
proc clock_pin_of {iterm} {
  set inst [$iterm getInst]
  if {[is_macro $inst]} {
    set side [string index [[$iterm getMTerm] getName] 0]
    foreach name [list ${side}clk rclk wclk] {
      if {[$inst findITerm $name] ne "NULL"} {
        return [$inst findITerm $name]
      }
    }
  }
  return [$inst findITerm CLK]
}

# class of a pin or port that launches or captures
proc pin_class {object} {
  if {[is_bterm $object]} {
    return [list port [bus_name [$object getName]] port ""]
  }
  set inst [$object getInst]
  set pin [[$object getMTerm] getName]
  if {[is_tile $inst]} {
    return [list tile [bus_name $pin] [dict get $::tile_label [$inst getName]] ""]
  }
  if {[is_macro $inst]} {
    return [list macro [bus_name $pin] {*}[clock_branch [clock_pin_of $object]]]
  }
  if {[is_flop $inst]} {
    return [list flop $pin {*}[clock_branch [clock_pin_of $object]]]
  }
  if {[is_gate $inst]} {
    return [list gate $pin {*}[clock_branch [$inst findITerm CLK]]]
  }
  return [list logic [master_name $inst] "" ""]
}

# flops, ports, tiles and macros behind a logic output, the nearest ones up to a few gates back
proc sources_behind {driver} {
  set pending [list $driver]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set found {}
    set next {}
    foreach iterm $pending {
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set source [net_driver [$input getNet]]
        while {$source ne "" && ![is_bterm $source] && [is_repeater [$source getInst]]} {
          set net [[[$source getInst] findITerm A] getNet]
          set source [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        }
        if {$source eq ""} {
          continue
        }
        set class [pin_class $source]
        if {[lindex $class 0] ne "logic"} {
          lappend found [list $source $class]
        } elseif {![dict exists $seen [$source getInst]]} {
          dict set seen [$source getInst] 1
          lappend next $source
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set pending $next
  }
  return {}
}

proc object_name {object} {
  return [expr {[is_bterm $object] ? [$object getName] : [pin_name $object]}]
}

# start of a hold buffer: the first driver that is not a buffer, and the launch branches
# A logic start names every source at the nearest depth, since hold may come from any of them.
proc start_of {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none "" {} "undriven [$net getName]"]
    }
    if {[is_bterm $driver] || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lassign [pin_class $driver] kind pattern branch gate
  if {$kind eq "flop"} {
    set pattern ""
  }
  if {$kind ne "logic"} {
    return [list $kind $pattern [list [list $branch $gate]] [object_name $driver]]
  }
  set found [sources_behind $driver]
  if {![llength $found]} {
    return [list logic "" {} [object_name $driver]]
  }
  set kinds {}
  set patterns {}
  set launches {}
  set names {}
  foreach item $found {
    lassign $item source class
    lassign $class source_kind source_pattern branch gate
    lappend kinds $source_kind
    if {$source_kind ne "flop"} {
      lappend patterns $source_pattern
    }
    lappend launches [list $branch $gate]
    lappend names [object_name $source]
  }
  return [list "logic<[join [lsort -unique $kinds] +]" [join [lsort -unique $patterns] +] [lsort -unique $launches] \
    "[object_name $driver]<[join [lsort -unique $names] +]"]
}

# sinks of a net through the buffers after it
proc sinks_of_net {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc endpoint_of {sink} {
  if {[is_bterm $sink]} {
    return [list output [bus_name [$sink getName]] port "" [$sink getName]]
  }
  lassign [pin_class $sink] kind pattern branch gate
  set kind [dict get {port output tile tile_input macro macro gate gate_enable logic logic flop functional} $kind]
  if {$kind eq "functional" && $pattern eq "SI" && [string match SDF* [master_name [$sink getInst]]]} {
    set kind scan
  }
  return [list $kind $pattern $branch $gate [pin_name $sink]]
}

# endpoints of a logic input, the nearest ones up to a few gates on
proc endpoints_after {sink} {
  set pending [list [$sink getInst]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set found {}
    set next {}
    foreach inst $pending {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [sinks_of_net [$output getNet]] {
          set endpoint [endpoint_of $load]
          if {[lindex $endpoint 0] ne "logic"} {
            lset endpoint 0 "logic>[lindex $endpoint 0]"
            lappend found $endpoint
          } elseif {![dict exists $seen [$load getInst]]} {
            dict set seen [$load getInst] 1
            lappend next [$load getInst]
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set pending $next
  }
  return [list [list logic "" "" "" [pin_name $sink]]]
}

# branch names with the indices of their clock gates folded
proc generic {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  return $name
}
proc branch_text {branch gate} {
  return [expr {$gate eq "" ? $branch : "$branch/[generic $gate]"}]
}

# hold buffers: named hold<N> by the resizer, and new since the database before repair
set buffers {}
set new_other [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$before_path ne "" && [dict exists $before_names $name]} {
    continue
  }
  if {[regexp {(^|/)hold[0-9]+$} $name] && [is_buffer $inst]} {
    lappend buffers $inst
  } elseif {$before_path ne ""} {
    set type [[$inst getMaster] getType]
    set pattern [expr {[string match CORE_* $type] ? [string tolower $type] : [regsub -all {[0-9]+} [lindex [split $name /] end] N]}]
    dict incr new_other $pattern
  }
}
set before_holds 0
dict for {name unused} $before_names {
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    incr before_holds
  }
}
if {![llength $buffers]} {
  if {$before_path ne ""} {
    fail "no hold buffers in $odb_path that are not already in $before_path ($before_holds hold buffers there)"
  }
  fail "no hold buffers in $odb_path"
}

# classify
set csv [open $csv_path w]
puts $csv "buffer,x_um,y_um,zone,endpoint_kind,endpoint_pattern,endpoints,first_endpoint,start_kind,start_pattern,start,launch,launch_gate,capture,capture_gate"
set groups [dict create]
set zones [dict create]
set endpoint_kinds [dict create]
set start_kinds [dict create]
set relations [dict create]
foreach buffer $buffers {
  lassign [centre $buffer] x y
  set zone [zone_of $x $y]
  lassign [start_of $buffer] start_kind start_pattern launches start_name

  # A buffer that feeds endpoints of several kinds is counted under its most frequent one.
  set endpoints {}
  foreach sink [sinks_of_net [[$buffer findITerm Y] getNet]] {
    set endpoint [endpoint_of $sink]
    if {[lindex $endpoint 0] eq "logic"} {
      lappend endpoints {*}[endpoints_after $sink]
    } else {
      lappend endpoints $endpoint
    }
  }
  set by_key [dict create]
  foreach endpoint $endpoints {
    lassign $endpoint kind pattern capture capture_gate pin
    dict lappend by_key [list $kind $pattern $capture $capture_gate] $pin
  }
  set best ""
  dict for {key pins} $by_key {
    if {$best eq "" || [llength $pins] > [llength [dict get $by_key $best]]} {
      set best $key
    }
  }
  if {$best eq ""} {
    set best [list unloaded "" "" ""]
    dict set by_key $best {}
  }
  lassign $best kind pattern capture capture_gate
  set pins [dict get $by_key $best]

  set start_text [expr {$start_pattern eq "" ? $start_kind : "$start_kind $start_pattern"}]
  if {$launches eq [list [list $capture $capture_gate]]} {
    set path "[branch_text $capture $capture_gate] -> same"
  } else {
    set launch_text [join [lsort -unique [lmap launch $launches {branch_text {*}$launch}]] +]
    set path "$launch_text -> [branch_text $capture $capture_gate]"
  }
  set key [list $kind $start_text $path]
  dict update groups $key group {
    if {![info exists group]} {
      set group [dict create buffers 0 endpoints {}]
    }
    dict incr group buffers
    dict set group endpoints [lsort -unique [concat [dict get $group endpoints] $pins]]
  }
  dict incr zones $zone
  if {[string match "* -> same" $path]} {
    dict incr relations "same branch"
  } elseif {[llength $launches] == 1 && [lindex $launches 0 0] eq $capture} {
    dict incr relations "same tap, other clock gate"
  } else {
    dict incr relations "other tap, tile or port"
  }
  dict incr endpoint_kinds $kind
  dict incr start_kinds $start_kind
  puts $csv [join [list [$buffer getName] [format %.3f [expr {$x / $micron}]] [format %.3f [expr {$y / $micron}]] \
    $zone $kind $pattern [llength [lsort -unique $pins]] [lindex $pins 0] $start_kind $start_pattern $start_name \
    [join [lmap launch $launches {lindex $launch 0}] +] [join [lmap launch $launches {lindex $launch 1}] +] \
    $capture $capture_gate] ,]
}
close $csv

# report
set rows {}
dict for {key group} $groups {
  lappend rows [list [dict get $group buffers] [llength [dict get $group endpoints]] {*}$key]
}
set rows [lsort -integer -decreasing -index 0 [lsort -index 4 $rows]]
set total [llength $buffers]
set out [open $report_path w]
puts $out "hold buffers in $odb_path"
if {$before_path ne ""} {
  puts $out "new since $before_path: $total hold buffers"
  dict for {name count} $new_other {
    puts $out "new since $before_path and not counted: $count $name"
  }
} else {
  puts $out "named hold<N>: $total"
}
puts $out ""
puts $out [format "%8s %9s %5s  %-17s %-24s %s" buffers endpoints ratio endpoint start "launch -> capture"]
foreach row $rows {
  lassign $row count endpoints kind start path
  set ratio [expr {$endpoints ? double($count) / $endpoints : 0.0}]
  puts $out [format "%8d %9d %5.1f  %-17s %-24s %s" $count $endpoints $ratio $kind $start $path]
}
foreach {title table} [list zone $zones "endpoint kind" $endpoint_kinds "start kind" $start_kinds \
  "launch against capture" $relations] {
  puts $out ""
  puts $out [format "%8s %6s  %s" buffers share $title]
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $table] {
    puts $out [format "%8d %5.1f%%  %s" $count [expr {100.0 * $count / $total}] $name]
  }
}
close $out
puts "hold-buffers: $total hold buffers, [dict size $groups] classes, report $report_path, table $csv_path"
