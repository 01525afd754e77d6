source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set top_width $::env(TOP_REGION_WIDTH)
set report $::env(REPORTS_DIR)/3_place_top.rpt
set channel [open $report w]

# cells by area of the strip
set count 0
set area 0.0
set top_area 0.0
set top_count 0
set corridor_count 0
set buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  incr count
  if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    incr buffer_count
  }
  set area [expr {$area + $cell_area}]
  if {[[$inst getBBox] xMax] / $micron <= $top_width} {
    incr top_count
    set top_area [expr {$top_area + $cell_area}]
  } else {
    incr corridor_count
  }
}

# free row area of the top region
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {min([$box xMax] / $micron, $top_width)}]
  set x0 [expr {[$box xMin] / $micron}]
  if {$x1 > $x0} {
    set row_area [expr {$row_area + ($x1 - $x0) * [$box dy] / $micron}]
  }
}
puts $channel [format "cells %d (%.0f um2), %d in the top region, %d in the corridors, %d buffers and inverters" \
  $count $area $top_count $corridor_count $buffer_count]
puts $channel [format "top region utilization %.1f%% (%.0f um2 of cells on %.0f um2 of rows)" \
  [expr {100.0 * $top_area / $row_area}] $top_area $row_area]

# setup at the slow corner
puts $channel "worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $channel "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $channel

report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $::env(REPORTS_DIR)/3_place_top_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report

# distance of each of the worst paths, start to end
proc pin_xy {pin} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
  }
  lassign [[$block findBTerm [get_full_name $pin]] getFirstPinLocation] found x y
  return [list [expr {$x / $micron}] [expr {$y / $micron}]]
}

set channel [open $report a]
puts $channel "\nslack (ps), start x, end x, manhattan distance (um)"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [pin_xy $start] x0 y0
  lassign [pin_xy $end] x1 y1
  puts $channel [format "%8.1f %7.1f %7.1f %7.1f  %s -> %s" [get_property $path slack] \
    $x0 $x1 [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [get_full_name $start] [get_full_name $end]]
}
close $channel
puts [exec cat $report]
