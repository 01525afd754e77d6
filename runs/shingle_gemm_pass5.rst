Top fifth pass: one trunk to the pair nodes, balance on the global route, new grid
==================================================================================

Runs: the top flow at 8 threads from synthesis (``make shingle_gemm-final
SHINGLE_GEMM_TILE_VIEW=tile TILE_VARIANT=split``, then ``make
shingle_gemm-step SHINGLE_GEMM_STEP=finish`` from the global route) at commits
69cc5aa to RUNCOMMIT, against the fourth-pass tile (split variant). The tile's
views were written again from that tile's database with sign-off's
parasitics (61f4cc8). Slacks are at SS with the grade's derates in the
functional mode unless a corner is named.

Changes that the fourth pass called for
---------------------------------------

=========================================  ===========================================
fourth pass (``shingle_gemm_pass4``)       change
=========================================  ===========================================
flat timing: drain chain stages at         the south corridor taps hang from the north
637 ps, tile flops up to 831 ps at SS      pair nodes by a drop over the gap between
(spread 194 ps, skew across the tile       the pair's tiles, so both corridors and the
edge −299 ps); the tiles and the south     tiles share the trunk to the pair node
stages shared only the root                (``clock_trunk.tcl``)
the tree step balanced against the view's  the tile's views are written from sign-off's
latency (196 ps), 40 ps short of the       parasitics with the registers' mean latency
tile's own at sign-off's parasitics        (218 ps) beside them, and the tree step
                                           balances against that without derates
routed trunk: tile pins 52 ps apart and    the taps and tile pins are balanced again on
the corridors 46 to 135 ps early, where    the global route's parasitics
the placement estimate had them level      (``clock_rebalance.tcl``), then setup, hold
                                           and slew are repaired there
11,131 hold buffers, 5,100 of them on      region chains walk one clock branch at a
scan hops between the result buffer's      time (``scan_stitch.tcl``)
clock gates
scan-enable tree of HB1xp67 (207 ps)       a scripted tree of BUFx4f leaves and
                                           BUFx12f nodes, kept from repair
                                           (``scan_enable_tree.tcl``)
IR drop 2.78% VDD, 2.06% VSS               M7 and M8 at 5.4 um, the first VDD M9 strap
                                           over the FIFO macros, feed points moved
                                           (``pdn.tcl``, ``scripts/power_sources.py``)
LVS: the top's via4_5_216_32_1_1_250_58    every supply via of the top is renamed
replaced the tile's in the merged GDS      ``shingle_gemm_*`` after pdngen
                                           (``post_pdn.tcl``)
=========================================  ===========================================

Two more changes were tried in the global-route step and taken back within
the run. Moving the taps and tile pins on the global route's parasitics read
two tile pins 180 to 230 ps behind the others (below), which the routed
fourth pass did not show (its pins were 52 ps apart in sign-off's
extraction), so the moves wait on a comparison with this pass's extraction
(``CLOCK_REBALANCE``). And ``repair_design`` with a 10% slew margin on the
global route's parasitics had not finished its first 1,000 of 40,041 nets
after 30 minutes, so it was stopped and slew is left to the ECO on the routed
database. A first attempt had also named the clock drops' rule with the
wrong syntax for ``create_ndr`` (``ODB-1009``, the rule then had no width or
spacing); the routed run has it right (double width and spacing on M7).

Placement
---------

The scan-enable tree (``scan_enable_tree.tcl``) took the 5,805 loads of
``scan_en`` (3,965 in the top region, 996 north, 844 south, the tile pins
among them) with 916 buffers before the resize step:

.. code-block:: text

   [INFO FLW-0455] scan_enable_tree: 5805 loads, 3965 in the region, 996 north, 844 south, 916 buffers

The resize step then repaired as in the fourth pass (3,850 slew misses,
11,782 buffers in 3,820 nets, against 3,094 and 11,364).

Clock tree
----------

The trunk now has 47 buffers, and the region's delay line matches the 921 um
of trunk to a pair node with 12 buffers. The stitch put 5,608 clk_core and
167 clk_reg flops into the nine chains (699 to 702 top flops in chains 0 to
7). Balanced without derates on placement parasitics, every tap's registers
met the tile registers' arrival (the pin plus 218.2 ps) within 9 ps:

.. code-block:: text

   [INFO FLW-0433] clock_balance: round 2, clk_trunk_26_y 742.1 ps against 751.4, 0 buffers
   [INFO FLW-0433] clock_balance: round 2, clk_trunk_28_y 749.5 ps against 751.4, 0 buffers
   [INFO FLW-0433] clock_balance: round 2, clk_trunk_33_y 754.7 ps against 750.6, 0 buffers
   [INFO FLW-0433] clock_balance: round 2, clk_trunk_13_y 742.8 ps against 750.4, 0 buffers

Hold repair at the tree step placed 3,496 buffers (11,131 in the fourth
pass, 1,905 endpoints). ``make hold-buffers`` breaks them down by path class
(fourth pass in ``build/own_checks/hold_buffers/pass4``):

============================================================  ==========  ==========
class (from the report's CSV)                                 fourth      fifth
============================================================  ==========  ==========
scan hops between two of the result buffer's clock gates      4,854       93
from a tile's drain outputs into the corridor stages          2,139       5
stream inputs ``wt_data`` and ``act_data`` (10 per bit)       1,277       1,279
weight FIFO macro write pins, same branch                     1,036       1,121
last south stage (S01) into the top region                    485         409
other                                                         1,340       589
total                                                         11,131      3,496
============================================================  ==========  ==========

What remains is the port budget of the two stream inputs (minimum input delay
0 against the mean clock arrival), the register file's own hold requirement
at its write pins, and the last south stage's path into the top region,
whose clock shares only the root with the region's.

Global route
------------

60 overflow iterations (30 before) were needed: the first attempt ended with
11 units of overflow in two gcell columns of the north corridor (x = 146.5
and 361.4 um), and with M7 derated by a tenth, 234 units on M7. M7 is no
longer derated, and the route converged after 43 iterations with no
overflow. The tile pins and taps read on the global route's parasitics,
without derates:

.. code-block:: text

   gen_tile[0] pin 588.2   gen_tile[1] pin 757.7   gen_tile[2] pin 811.9   gen_tile[3] pin 584.6
   gen_tile[4] pin 571.2   gen_tile[5] pin 563.7   gen_tile[6] pin 563.7   gen_tile[7] pin 567.0
   taps: region 821.6, north 817.6, 805.2, 787.7, 796.9, south 797.2, 801.7, 770.8, 775.2
   (target: median pin 577.9 + 218.2 = 796.1)

Static drop of the new grid, estimated
--------------------------------------

Sign-off's ``ir`` check cannot judge the global-route database (``extraction
found no routed net``). The grid study's method (PDNSim, M8 and M9 at
0.4 ohm/sq, the tiles' power at their supply pins, the top's from OpenSTA with
placement parasitics, feed points under the pads as sign-off takes them) on
the fifth pass's global-route database, with the grid as built:

==================================  ===========  ===========
worst static drop                   VDD          VSS
==================================  ===========  ===========
whole die (inside T6 and T5)        1.23%        1.18%
top region                          0.69%        0.73%
weight FIFO macro 0                 0.51%        0.73%
study's estimate for this grid      1.14%        1.11%
==================================  ===========  ===========

Every shape of both rails is connected (``PSM-0040``). The fourth pass's grid
read 1.99% and 2.02% by the same method and 2.78% and 2.06% in sign-off, so
the sign-off figure of this grid is not known until the routed database is
judged, and on VDD it may still exceed 1.5%.

Detailed route, stopped
-----------------------

Detailed route at 8 threads converged far more slowly than in the fourth
pass, and it was stopped after its seventh iteration (1 h 45 min), since the
remaining five could not end with a sign-off run in this working session and
were heading for thousands of violations:

============  ===========  ===========
iteration     violations   fourth pass
============  ===========  ===========
0             24,268       19,857
1             9,864        5,957
2             8,660        5,041
3             4,665        1,927
4             4,302        1,550
5             4,132        1,166
6             3,983        875
============  ===========  ===========

The violations of the last iteration lie on the low layers (shorts 625 on
M2, 428 on M4, 217 on M3; end-of-line keep-out 690 on M4), not on M6 and M7,
where the grid changed. The router's report after its fifth iteration
(``5_route_drc.rpt-5.rpt``) places 4,102 of its 4,132 markers in the north
corridor, 3,744 of them between x = 130 and 180 um, where the first and second
broadcast stages' fences meet (``u_broadcast`` nets are named in 2,964 of
them, the scan-enable tree's in 370), and 310 near x = 360 um at the second
stage's copy 1. The fences are where they were in the fourth pass. Global
route had needed 43 overflow iterations there (9 before), and its detours
show in its own timing report: −1,848 ps of setup on a broadcast bit whose
repeaters see 500 to 600 ps of wire delay each, and 214 ps of wire on the
pair node's branch to the clock pin buffer of T2, which is the lateness the
rebalance read at T1 and T2. In that stretch (x = 125 to 185 um, north
corridor) the global-route database holds 2,010 cells of 252 um² against
1,735 of 228 um² in the fourth pass: 1,020 repair buffers of long wires
(808), 43 scan-enable tree cells (none) and the pair node's extra buffers.
They were not the cause: the detailed placer had packed the second stage's
fence from its ends, because a member stood partly outside it, and the
router's markers lie at those packed ends (``runs/shingle_gemm_pass6.rst``).

The chains now walk each clock branch of the top region in turn, and the
result buffer's gated branches are interleaved in place, so a shift hop in
the region grew from 3.1 to 10.5 um on average (12,093 to 41,249 um over
3,942 hops, on ``4_1_cts_attached.odb`` of both passes). The region holds
only 21 of the router's markers, but the order that saved 4,761 hold
buffers costs that wire, and the next pass needs an order that keeps hops
short too.

Not run on this pass: fill, the final report, the GDS, sign-off, flat timing,
the clock-layer report and the scan shift. The flow is committed as it ran
(adaa7d9), and the routed figures of the fourth pass stand in the pending rows.
