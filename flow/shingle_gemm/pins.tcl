proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    if {![llength $group]} {
      utl::error FLW 321 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spans along an edge (um) where a pin of the layer would stand within clearance of a supply strap
# of that layer reaching the edge. In the sixth pass, north pins on M5 stood beside the grid's M5
# straps, and sign-off's routing check read M5 spacing between VSS and act_data pins there.
proc strap_keepouts {edge tech_layer clearance} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tech_layer} {
          continue
        }
        switch $edge {
          north { set near [expr {[$box yMax] >= [$die yMax] - $micron}] }
          south { set near [expr {[$box yMin] <= [$die yMin] + $micron}] }
          west  { set near [expr {[$box xMin] <= [$die xMin] + $micron}] }
        }
        if {!$near} {
          continue
        }
        if {$edge eq "west"} {
          lappend spans [list [expr {[$box yMin] / $micron - $clearance}] [expr {[$box yMax] / $micron + $clearance}]]
        } else {
          lappend spans [list [expr {[$box xMin] / $micron - $clearance}] [expr {[$box xMax] / $micron + $clearance}]]
        }
      }
    }
  }
  return $spans
}

proc in_keepout {spans position} {
  foreach span $spans {
    if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Pins are spread evenly over one span of an edge, on the tracks of their layer, clear of the
# layer's supply straps.
proc place_edge {edge layer from to patterns} {
  set names [port_names $patterns]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set pitch [expr {[$tech_layer getPitch] / $micron}]
  set step [expr {floor(($to - $from) / [llength $names] / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    utl::error FLW 322 "[llength $names] pins do not fit on the $edge edge between $from and $to um."
  }
  # A pin is as wide as a wire of its layer and 0.4 um long along the layer's direction. Pins
  # twice a wire wide, drawn across a horizontal layer on the west edge, left 225 router
  # violations (Rect Only on M4) at the west pins in the second routed pass.
  set width [expr {[$tech_layer getWidth] / $micron}]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set size [list 0.4 $width]
  } else {
    set size [list $width 0.4]
  }
  set die [[ord::get_db_block] getDieArea]
  set keepouts [strap_keepouts $edge $tech_layer [expr {2 * $pitch + $width / 2}]]
  set position [expr {$from + $step / 2 - $step}]
  foreach name $names {
    # the next position a step on, moved on by tracks off the supply straps of the layer
    set position [expr {$position + $step}]
    while {[in_keepout $keepouts $position]} {
      set position [expr {$position + $pitch}]
    }
    if {$position > $to} {
      utl::error FLW 323 "[llength $names] pins do not fit on the $edge edge between $from and $to um beside the straps."
    }
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / $micron}]] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

set block [ord::get_db_block]
set top_width $::env(TOP_REGION_WIDTH)

# streams above and below the top region
place_edge north M5 1.0 [expr {$top_width - 1.0}] {wt_valid wt_ready wt_data* act_valid act_ready act_data*}
place_edge south M5 1.0 [expr {$top_width - 1.0}] {res_valid res_ready res_data*}

# register port, clocks, resets and scan in the south half, since the fifo stacks take the north half
set die_height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
place_edge west M4 2.0 [expr {0.45 * $die_height}] {
  reg_rdata* reg_ack reg_wdata* reg_addr* reg_we reg_req
  rst_reg_n clk_reg clk_core rst_core_n
  scan_en scan_in* scan_out*
}
