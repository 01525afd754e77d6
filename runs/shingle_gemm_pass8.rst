Top eighth pass: delay cells for hold, fan-out trees, gate drivers by cluster
=============================================================================

Runs: the top flow at 12 threads from the floorplan to global route
(``make shingle_gemm-step SHINGLE_GEMM_STEP="do-floorplan do-place"``, then
``"do-cts do-grt"``, with ``SHINGLE_GEMM_TILE_VIEW=tile TILE_VARIANT=split``)
and then ``"do-route do-finish"`` with ``DETAILED_ROUTE_END_ITERATION=20``,
on the views of the fifth-pass tile (``runs/gemm_tile_pass5.rst``), the same
tile database as in the sixth and seventh passes. The synthesized netlist is
the seventh pass's. The flow is that of commit 1c279eb. Slacks are at SS with
the grade's derates in the functional mode unless a corner is named.

Changes against the seventh pass, each at a cause that its record names
-----------------------------------------------------------------------

==========================================  ==============================================
change                                      cause in the seventh pass
==========================================  ==============================================
hold repair at the tree step takes the      about 600 hold buffers of the stream ports
delay cells HB4xp67 and HB3xp67 (freed      (BUFx2, ten a bit) in 8 by 10 um under the
for that repair alone); setup is repaired   north stream pins, where the router left
first, and the 30% buffer cap is gone       323 violations
a tree for each signal net of the top       the job queue's push enable (119 loads)
region with 48 or more loads, built         became a chain of about 25 BUFx2 repair
before repair (``fanout_tree.tcl``):        buffers, 0.8 ns at SS, the setup miss of
leaves of 12 loads within 20 um, nodes of   −7.5 ps; the resized database read −290 ps
8                                           on placement parasitics
fences that meet keep 10 um between them    the first broadcast stage's fence ended 2 um
(was 2 um)                                  from the second's, and repeaters and hold
                                            buffers filled the gap (242 violations at
                                            x = 130 to 140 um)
clock gates on one net split into           the result port's two entry gates, 85 um
clusters within 15 um, and each cluster     from their net's driver and 40 um from the
20 um or more from the driver gets a        other entries, kept all nineteen gates on
driver of its own, halfway along beyond     one net: 132.5 ps of slew at SS on their
50 um                                       clock pins
==========================================  ==============================================

Why the stream ports need hold delay: their port budget is at least 0 ps
after the mean clock arrival, and under the grade's derates the hold check
compares the reference register's early latency (670 ps at SS in the seventh
pass, at 0.95) with the capturing flop's late one (807 ps, at 1.13), with no
common path to credit. About 135 ps at SS and 50 ps at FF remain to fill,
which the specification's budget leaves to the block. HB4xp67 gives 38 ps at
FF against 17 ps for BUFx2 (tables at 0.72 fF), for 1.4 times the area.

Checked before the run, on the seventh pass's placement (variant ``try8a``,
the tree step alone with the new hold repair): 1,734 hold buffers against
3,534, and 192 on each stream port (3 a bit) against about 620.

Placement
---------

Repair at the resize step inserted 1,720 and 15,957 buffers (2,742 and 16,350
in the seventh pass). The fan-out trees took 911 buffers for 5,617 loads on 30 nets (the
region part of the core reset among them). The placed database reads
+139.7 ps of setup with placement parasitics and an ideal clock (−290.2 ps in
the seventh pass). The chains of repair buffers on the wide nets were the
cause of that miss.

The first broadcast stage's fence now spans x = 88.3 to 128.4 um. Its flops
still gather at the end facing the next stage, so the densest corridor
window moved with it:

=============================  ==================  ==================
window (8 um wide, corridor)   seventh pass        eighth pass
=============================  ==================  ==================
first stage's east end         43.7% (x = 127)     42.4% (x = 120)
second stage copy 1, west end  42.9% (x = 367)     43.5% (x = 367)
=============================  ==================  ==================

(cell area over the whole corridor height of 14.1 um, on the placed
databases). In 16 um at the first spot stand about 340 wire repeaters of
the repair (BUFx2 and BUFx3), most on the stage's 375 output nets, which
run from one end of the fence to the next stage and to the second stage copy
225 um east. Each such net gets its first repeater at about the same distance
from its driver, so the repeaters form columns across the corridor. The
clearance did not thin the spots; it only moved the first.

Clock tree
----------

The tree step's setup repair found 7 endpoints under its 50 ps margin and
ended at +53.1 ps (210 endpoints in the seventh pass). The hold repair placed
1,830 buffers (3,534): 1,125 HB4xp67, 438 HB3xp67 and 267 BUFx2, from
1,388 endpoints. The leaf split cut 13 nets with 16 buffers. The gate
drivers:

.. code-block:: text

   clk_gate_driver_0 drives 1 gates on clknet_0_clk_trunk_13_y_regs, 71 um from its driver, placed halfway
   clk_gate_driver_1 drives 5 gates on clk_trunk_13_y, 36 um from its driver, placed at their centre
   clk_gate_driver_2 drives 12 gates on clk_trunk_13_y_regs, 41 um from its driver, placed at their centre
   clk_gate_driver_3 drives 2 gates on clk_trunk_13_y_regs, 79 um from its driver, placed halfway

Hold buffers by path class (``make hold-buffers`` on the tree step's
database), the largest classes:

=======  =========  ==============================================  ==============
buffers  endpoints  class                                           sixth pass
=======  =========  ==============================================  ==============
551      444        into the FIFO macros, region flops, same        1,127 (572)
                    branch
243      233        scan, region to region, same branch             207 (179)
192      64         port ``wt_data`` into region flops              619 (64)
192      64         port ``act_data`` into region flops             629 (64)
136      160        S01 flops into the result buffer's entry gates  307 (179)
=======  =========  ==============================================  ==============

By zone 1,322 in the top region, 316 in the south corridor and 192 in the
north; by endpoint kind scan 690, macro 551, functional 443 and clock-gate
enables 146; by branch 1,204 within one branch, 562 across taps, tiles or
ports and 64 across clock gates of one tap. Within one branch the hold
requirement is the grade's derates on the branch's uncommon part and the
register file's own hold time at its write pins.

Global route
------------

No overflow after 5 extra iterations. On its parasitics setup reads +1.1 ps
and hold −0.1 ps, with 892 pins over the slew limit by the flow's estimate
(372 in the seventh pass): 246 of the 418 nets over it are driven by the new
HB3xp67 and HB4xp67 hold cells, whose output is as weak as an x1 buffer's
(78 ps at 2.9 fF at SS), and 96 by HB1xp67 repeaters that the scan-enable
repair of the resize step places, as in earlier passes. Those nets are left to
the ECO stage's slew splits. 647,831 um of wire (651,142 um). Corridor cuts:
north 1 at 78% (529 nets), north 3 at 56% (379).

Cell area and signal pins in 8 by 8 um windows, on each pass's global-route
database:

====================  ==================  ==================
window centre (um)    seventh pass        eighth pass
====================  ==================  ==================
x = 17, y = 144       91.7%, 1,637 pins   52.6%, 865 pins
x = 21, y = 144       69.5%, 1,210 pins   21.1%, 323 pins
x = 121, y = 142.5    47.4%, 602 pins     61.5%, 777 pins
x = 135, y = 142.5    60.3%, 895 pins     33.2%, 533 pins
x = 371, y = 142.5    61.3%, 751 pins     62.3%, 751 pins
====================  ==================  ==================

The spot under the stream pins is thinned by more than a third; the corridor
spots are unchanged in size, the first one 14 um further west.

Detailed route
--------------

At 12 threads, capped at 20 iterations, in 2 h 3 min (the seventh pass took
1 h 49 min for 12). The route step ran global route again first, from the
same database and thread count (``do-route`` includes it).

============  ===========  ===========  ===========
iteration     violations   seventh      sixth
============  ===========  ===========  ===========
0             21,883       24,949       19,374
1             7,761        8,751        6,242
3             1,953        3,142        1,212
5             956          2,187        716
8             640          1,804        444
10            377          1,017        248
12            230          753          179
13            68
15            62
17            75
19            48
20            29
============  ===========  ===========  ===========

After the fifth iteration 85 of the 956 lay in the top region (3,624 in the
seventh pass's try at a 25 ps hold margin, 338 at the end of its route), and
after the tenth 13 of 377. The 29 left at the end are all in the north
corridor: 12 at x = 360 to 370 um (the second stage copy 1's west end) and 12
at x = 120 to 140 um (the first stage's east end and the gap to the second
stage copy 0), 13 of them metal spacing and 11 shorts, on M2 to M5. The
spot under the stream pins is cleared; the two corridor spots are the whole
of what is left.

Sign-off on the routed top
--------------------------

``signoff run signoff/shingle_gemm.toml -j 8 --record`` at commit 14ada15
(the flow's scripts as at 1c279eb; 14ada15 changed only the ECO script, the
sign-off configuration's synthesis path and a make variable), on this pass's
base database, beside the ECO below:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1699 pins over; worst wire80340/A 0.1316 ns (at most 0.06)
         fail slew/func/TT: 68 pins over;  fail slew/func/FF: 42 pins over (the same pin, 0.1032 ns)
   FAIL  slack        32 of 37 items passed
         fail pending/setup/*: nothing fails under the pending row shingle_gemm:slack:setup/*: remove the row
         fail hold/func/SS: -0.009298 ns, u_act_distributor/aw_data[12]$_DFF_P_/QN to u_broadcast/gen_first[0].u_stage/data_out[85]$_DFF_P_/D; 3 of 13468 endpoints miss
         fail hold/func/FF: -0.013521 ns, u_act_distributor/aw_valid[3]$_SDFF_PP0_/QN to u_broadcast/gen_first[0].u_stage/control_out[17]$_SDFF_PP0_/D; 15 of 13468 endpoints miss
         (shift the same)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 45.31 ps (at most 40), u_broadcast/gen_first[0].u_stage/data_out[9]$_DFF_P_/CLK; 12 of 5775 pins over
   OPEN  routing      3 of 13 items passed
         rules at x = 124 to 142 um and 342 to 363 um in the north corridor, 11 shorts
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 1.5794 % (at most 1.5), 11.1 mV at u_weight_ingress/word_data[13]$_DFF_P_ (1.35, 151.2)
   OPEN  lvs          6 of 7 items passed
         fail shorts: 9 shorts, all on nets of the router's leftovers above

Setup passes at every corner and mode (+0.1 ps at SS in func); the seventh
pass missed by 7.5 ps on the push enable's chain, which the fan-out tree
replaced. Hold misses at the first broadcast stage's inputs from the
activation distributor, in the top region's corridor mouth. The data slews
are 1,699 pins at SS (1,148 in the seventh pass): the new hold cells' nets
and the HB1xp67 repeaters of the scan-enable repair among them, as global
route showed. The worst clock pins at TT are the first broadcast stage's
flops now (the drain chain's in the seventh pass), 12 pins again. The static
drop on VSS rose from 1.27% to 1.58% at the north-west corner, where the
weight ingress's input flops and the stream ports' hold cells stand; the
grid is unchanged. The result port's gate clock pins no longer lead the slew
list.

Checks of the project on this database:

.. code-block:: text

   clock-layers: FAILED, shingle_gemm: 37 of 315 trunk nets off M6/M7 beyond the allowance, 0 unrouted, 91.6% of trunk wire on M6/M7
   slvt-share: passed, whole block 19.3% SLVT, at most 32% (top 20.3%, tile 19.2% on its signed-off database)
   flat_timing: func FF FAILED, setup 398.4 ps, hold -13.5 ps, boundary skew 51.3 ps over 4256 checks, arrival spread 94.7 ps over 42620 pins
   flat_timing: func SS FAILED, setup 0.1 ps, hold -9.3 ps, boundary skew 72.9 ps over 4256 checks, arrival spread 115.4 ps over 42620 pins
   flat_timing: shift FF FAILED, setup 700.9 ps, hold -13.5 ps, boundary skew -106.9 ps over 4314 checks, arrival spread 94.7 ps over 42620 pins
   flat_timing: shift SS FAILED, setup 383.9 ps, hold -9.3 ps, boundary skew -177.7 ps over 4314 checks, arrival spread 111.8 ps over 42620 pins

Of the 37 failing trunk nets, 25 are inner nets of the result buffer's gated
trees (up to 38.5 um on M5 among the entries), as in the seventh pass.
The arrival spread at SS fell from 128.8 ps to 115.4 ps (656.8 ps in tile
7, 772.2 ps at the result buffer's entry 5) and is within the limit at FF
(94.7 ps); the skew across the tile edge in shift is again the scan lockup
from tile 3 into tile 4 under the grade's clock derates.

The rest of that run: DRC on the deck's 301 of 1,504 windows (4,074 s)
found M4.AUX.3 (4 markers) and M4.S.1 (2) at x = 125 and 362.6 um, on the
router's leftovers, and no other class beyond a stock block's; the merged
GDS's cells pass now that the top's supply vias carry their own names. The
verdict was ``SIGNOFF FAIL shingle_gemm (not signed off): 23 passed;
failed: ir, slack; open: routing, drc, lvs, clocks, electrical``. Slack
failed on the stale setup row of ``signoff/pending`` as well as on hold, and
ir failed because the drop had no pending row; both rows are updated after
this run. Its figures are in ``runs/signoff.csv`` (setup +0.095 ps, hold
−13.5 ps, 591,496 um of wire, 538.5 mW).

ECO stage on this pass
----------------------

``make shingle_gemm-eco SHINGLE_GEMM_TILE_VIEW=tile TILE_VARIANT=split`` at
commit 14ada15, whose script bounds the incremental global route's overflow
iterations (20, ``-allow_congestion``), started while sign-off ran beside it.
Sign-off's parasitics were not yet written, so it read the flow's own
extraction (the two are the same once names are mapped,
``runs/shingle_gemm_eco.rst``):

.. code-block:: text

   eco_timing before: setup 0.1 / 368.1 ps, hold -9.3 / -39.3 ps (slow / fast), 870 data nets over 60 ps at slow, worst 131.6 ps
   eco_timing: 1792 slew splits, 0 hold buffers by pin, 2403 new and 1 moved or resized cells, 4791 nets lose their wires

(611 hold buffers from 387 endpoints; the fast figure is the flow session's,
in which both corners are loaded, and reads 26 ps worse than sign-off's.)
``global_route -end_incremental`` then ran for 26 minutes on one thread, and
a stack sample showed it in ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::updateDirtyRoutes`` as on the fourth and sixth passes, so the
bound on the overflow iterations does not reach that loop. It was stopped.
This is the third stall of the incremental route, at 4,791 dirty nets after
9,719 and 10,022.

The script now takes ``ECO_SLEW_SPLITS=0`` to leave the splits out. Run so,
on sign-off's parasitics of this pass:

.. code-block:: text

   eco_timing: 0 slew splits, 0 hold buffers by pin, 554 new and 0 moved or resized cells, 1106 nets lose their wires

(307 hold buffers from 384 endpoints at the flow's 10 ps margin, with the
same pessimism at FF.) The incremental global route ended within a minute,
and the detailed route, capped at 12 iterations as the script's environment
sets it, went from 1,925 violations to 72 after its eleventh iteration:

============  ===========
iteration     violations
============  ===========
0             1,925
1             513
3             231
5             122
7             113
9             104
11            72
============  ===========

The twelfth iteration was cut off when the machine stopped, so its figure is
not known. 72 is more than the 29 of the flow's own route, so the ECO's database is
not adopted: the top's sign-off configuration keeps reading the base
database, and the hold misses stay listed. The incremental route's stall
decides the size of any ECO that includes the slew splits; a full global
route of the edited database (64 s at 12 threads in the flow) with the old
wires kept has not been tried.
