set flow_dir [file dirname [info script]]
set common [file normalize $flow_dir/../common]
source $common/macro_clock_attach.tcl
source $flow_dir/clock_leaf_split.tcl
source $flow_dir/tile_clock_attach.tcl

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# shift paths too
unset_case_analysis [get_ports $::env(REPAIR_FREE_PORTS)]

# the tree as built and attached, before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_attached.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_cts_attached.sdc

# Setup first, then hold with the platform's delay cells.
# The stream inputs' hold requirement is their port budget (at least 0 ps after the mean clock
# arrival) under the grade's derates: the reference register's early latency against the capturing
# flop's late one leaves about 135 ps to fill at SS and 50 at FF. With BUFx2, about 16 ps at FF, that
# took ten buffers a bit, about 600 in 8 by 10 um under the stream pins, where the seventh pass's
# router left 323 violations. HB4xp67 gives 38 ps at FF for 1.4 times the area of BUFx2. The
# platform's don't-use list bars the HB cells (*xp*) for every repair, since they drive long wires
# slowly; they are freed for the hold repair alone, here, and barred again after it. Every later
# stage reads the platform's list afresh.
repair_timing_helper -setup
set hold_delay_cells [get_lib_cells -quiet {*/HB4xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
if {![llength $hold_delay_cells]} {
  error "post_cts: no HB delay cells in the loaded libraries"
}
proc post_cts_masters {} {
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr count [[$inst getMaster] getName]
  }
  return $count
}
set masters_before [post_cts_masters]
unset_dont_use $hold_delay_cells
repair_timing_helper -hold
set_dont_use $hold_delay_cells
set added {}
dict for {master count} [post_cts_masters] {
  set old [expr {[dict exists $masters_before $master] ? [dict get $masters_before $master] : 0}]
  if {$count != $old && ([string match {BUF*} $master] || [string match {HB*} $master])} {
    lappend added "$master [expr {$count - $old}]"
  }
}
utl::info FLW 461 "post_cts: hold repair, [rsz::hold_buffer_count] hold buffers; buffer and delay cell counts changed by [join $added {, }]"

# The HB cells drive as weakly as an x1 buffer (78 ps at 2.9 fF at SS). On the eighth pass 246 of
# the 418 nets over the slew limit at global route were driven by them, and the ECO stage's slew
# splits, which were to mend them, stall its incremental global route. With the HB cells barred
# again, a repair of slew and capacitance gives such a net a buffer of the allowed cells behind its
# delay cell; a buffer there only adds delay to a path that needed hold delay. The delay cells are
# held (dont_touch) through the repair, since it otherwise swaps them for buffers: in the layout
# of the scan_en repairs it took 434 of the 1,593 delay cells out, and their hold delay with them.
proc post_cts_slew_repair {label hold} {
  set delay_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$hold && [string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend delay_cells $inst
      $inst setDoNotTouch 1
    }
  }
  set masters_before [post_cts_masters]
  # The repair can stop with RSZ-3006, where it would put a buffer before some of the loads of a net
  # and one of them is a held delay cell; the error does not name the net. The delay cells that share
  # their input net with other loads are then let go, and the repair runs again; nets it has mended
  # stay mended. Those that are alone on their net stay held.
  if {[catch {repair_design_helper} message]} {
    if {![string match *RSZ-3006* $message]} {
      error $message
    }
    set freed 0
    foreach inst $delay_cells {
      set net [[$inst findITerm A] getNet]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 1 && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr freed
      }
    }
    utl::warn FLW 510 "post_cts: slew repair $label stopped with RSZ-3006; $freed held delay cells that share their net with other loads let go, repair again"
    repair_design_helper
  }
  foreach inst $delay_cells {
    $inst setDoNotTouch 0
  }
  set added {}
  set delay_after 0
  dict for {master count} [post_cts_masters] {
    set old [expr {[dict exists $masters_before $master] ? [dict get $masters_before $master] : 0}]
    if {$count != $old && [string match {BUF*} $master]} {
      lappend added "$master [expr {$count - $old}]"
    }
    if {[string match HB* $master]} {
      incr delay_after $count
    }
  }
  utl::info FLW 476 "post_cts: slew repair $label ([llength $delay_cells] HB cells held, $delay_after in the block after it); buffer counts changed by [join $added {, }]"
}
post_cts_slew_repair "after hold repair" 1

# The hold buffers and resized flops crowd the result buffer, which the default displacement of
# 500 sites could not legalise (DPL-0034 on 53 of its flops).
detailed_placement -max_displacement {2000 200}

# Legalising the two repairs above moved cells by up to 25.6 um in the crowded north of the top
# region, so that some of the delay cells came to drive their loads from far off: of the 128 nets
# over the data slew limit at SS at sign-off of the layout of the scan_en repairs, 57 were driven by
# them. A second repair of slew and capacitance on the legal placement buffers those nets, and the
# placer then legalises the few cells that it adds. It leaves the delay cells free: with them held
# it stopped on RSZ-3006, a net whose loads include a held delay cell (ODB-1211), so that it may
# swap the delay cells of the few nets that it repairs, whose hold the ECO stage then reads again.
estimate_parasitics -placement
post_cts_slew_repair "after legalisation" 0
detailed_placement -max_displacement {2000 200}
