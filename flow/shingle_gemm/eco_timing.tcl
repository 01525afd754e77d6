source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE)/6_final.odb $::env(ECO_SOURCE)/6_final.sdc
source [file dirname [info script]]/region_claim.tcl
set block [ord::get_db_block]

# port budgets against the built tree, shift paths too
set ::clock_tree_built 1
source $::env(FLOW_SDC)
unset_case_analysis [get_ports $::env(REPAIR_FREE_PORTS)]

# routed parasitics, read for each corner
# A single extraction in a two-corner session leaves the nets of one corner unannotated.
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_SOURCE)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_SOURCE)/6_final.spef
report_worst_slack -max
report_worst_slack -min

# places, masters and pins before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper

# Cells that repair left alone are locked while new and resized ones are legalised, so their
# neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set key [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $key]
      && [dict get $before $key] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net keeps its wires only if its pins are the same and none of them moved or changed size.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set stale [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$stale} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key [$inst getName]
      if {![dict exists $before $key] || [dict get $before $key] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        set stale 1
        break
      }
    }
  }
  if {$stale} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
utl::info FLW 461 "eco_timing: $changed nets lose their wires"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# The router can stop on a pin without an access point (DRT-1231) on a net the repair did not
# touch. The wires of every net on the cells it names are destroyed and the route runs again.
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
                 -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1} message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set freed 0
  foreach word [regexp -all -inline {[^\s,;:()]+} $message] {
    set inst [$block findInst [regsub {/[^/]*$} $word {}]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $word]
    }
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  utl::warn FLW 462 "eco_timing: detailed route stopped ($message), $freed nets of the named cells lose their wires"
  if {!$freed} {
    error $message
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
