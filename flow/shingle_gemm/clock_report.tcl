source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_STAGE).odb $::env(CLOCK_REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $::env(CLOCK_REPORT_STAGE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $::env(CLOCK_REPORT_STAGE)] || $::env(CLOCK_REPORT_STAGE) eq "6_final"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# clock arrival at a clock pin, late and early
proc arrival {pin delay} {
  return [get_property $pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

# insertion delay inside the tile, as its Liberty view gives it
proc tile_latency {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk_core")} $text]
  set body [string range $text $start [expr {$start + 2000}]]
  if {![regexp {max_clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $body -> value]} {
    error "clock_report: no max_clock_tree_path for clk_core in $file"
  }
  return $value
}
set latency [tile_latency $::env(TILE_SLOW_LIB)]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]

# clk_core flops by tile span, the top region apart
set first_box [[lindex $tiles 0] getBBox]
set pitch [expr {[[[lindex $tiles 1] getBBox] xMin] - [$first_box xMin]}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  if {[get_name [get_property $pin clocks]] ne "clk_core"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set group top
  if {$x >= [$first_box xMin]} {
    set group [expr {min([llength $tiles] - 1, ($x - [$first_box xMin]) / $pitch)}]
  }
  dict lappend groups $group $pin
}

set report $::env(REPORTS_DIR)/clock_report_$::env(CLOCK_REPORT_STAGE).rpt
set channel [open $report w]
puts $channel "late arrivals in ps at the slow corner, tile latency $latency ps from its view"
puts $channel "span    flops  flop min  flop mean  flop max  tile pin  tile pin + latency"
foreach group [concat top [lsort -integer [lsearch -all -inline -not [dict keys $groups] top]]] {
  set values {}
  foreach pin [dict get $groups $group] {
    set value [arrival $pin max]
    if {$value ne ""} {
      lappend values $value
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-6s %6d %9.1f %10.1f %9.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  if {$group ne "top"} {
    set tile_arrival [arrival [get_pins "[[lindex $tiles $group] getName]/clk_core"] max]
    append line [format " %9.1f %19.1f" $tile_arrival [expr {$tile_arrival + $latency}]]
  }
  puts $channel $line
}

# skew of the paths across the tile edge
# The tile side is taken at its clock pin plus the latency of its view.
puts $channel "\nworst paths across the tile edge: slack, launch clock, capture clock, skew (ps)"
foreach delay {max min} {
  foreach direction {in out} {
    foreach tile $tiles {
      set tile_name [$tile getName]
      set pins [get_pins "$tile_name/*"]
      if {$direction eq "in"} {
        set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -from [get_pins $tile_name/clk_core] -path_delay $delay -group_path_count 1]
      }
      # path ends are only valid until the next search, so their figures are read first
      set records {}
      foreach path $paths {
        lappend records [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path endpoint_clock_pin]]]
      }
      # The startpoint is the register's output, so the launch is read at its clock pin.
      foreach record $records {
        lassign $record slack start end capture_pin
        set launch_cell [get_full_name [get_cells -of_objects [get_pins $start]]]
        set capture [arrival [get_pins $capture_pin] $delay]
        if {$direction eq "in"} {
          set launch [arrival [get_pins $launch_cell/CLK] $delay]
          set capture [expr {$capture + $latency}]
        } else {
          set launch [expr {[arrival [get_pins $launch_cell/clk_core] $delay] + $latency}]
        }
        puts $channel [format "%s %-3s %8.1f %8.1f %8.1f %7.1f  %s -> %s" $delay $direction \
          $slack $launch $capture [expr {$capture - $launch}] $start $end]
      }
    }
  }
}
close $channel
puts [exec cat $report]
