# usage: openroad -exit -no_splash scripts/slvt_share.tcl with TILE_ODB, TOP_ODB and SLVT_LIMIT (percent) in the environment

set limit $::env(SLVT_LIMIT)

# A cell counts when it has a signal pin, so tap, filler and decap cells stay out of both counts.
proc count_cells {file} {
    if {![file exists $file]} {
        puts "slvt-share: FAILED, $file does not exist"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set cells 0
    set slvt 0
    set blocks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr blocks [$master getName]
            continue
        }
        set logic 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                set logic 1
                break
            }
        }
        if {!$logic} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt $blocks]
}

set failed 0
proc judge {name cells slvt} {
    global limit failed
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    set verdict [expr {$cells && $share <= $limit ? "ok     " : "FAILED "}]
    if {$verdict ne "ok     "} {
        set failed 1
    }
    puts [format "%s %-24s %7d cells, %6d SLVT, %5.1f%% (limit %s%%)" $verdict $name $cells $slvt $share $limit]
    return $share
}

lassign [count_cells $::env(TILE_ODB)] tile_cells tile_slvt
lassign [count_cells $::env(TOP_ODB)] top_cells top_slvt top_blocks
puts "info    $::env(TILE_ODB) and $::env(TOP_ODB)"

judge gemm_tile $tile_cells $tile_slvt
judge shingle_gemm $top_cells $top_slvt

# whole block, each tile instance counted
set tiles [expr {[dict exists $top_blocks gemm_tile] ? [dict get $top_blocks gemm_tile] : 0}]
if {$tiles != 8} {
    puts "FAILED  the top holds $tiles gemm_tile instances, not 8"
    set failed 1
}
set share [judge "whole ($tiles tiles)" [expr {$tiles * $tile_cells + $top_cells}] [expr {$tiles * $tile_slvt + $top_slvt}]]

if {$failed} {
    puts [format "slvt-share: FAILED, whole block %.1f%% SLVT against a limit of %s%%" $share $limit]
    exit 1
}
puts [format "slvt-share: passed, whole block %.1f%% SLVT, at most %s%%" $share $limit]
