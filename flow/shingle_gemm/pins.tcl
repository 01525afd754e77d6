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

# Pins are spread evenly over one span of an edge, on the tracks of their layer.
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
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / $micron}]] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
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
