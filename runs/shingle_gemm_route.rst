Top placement, clock tree and routing
=====================================

Runs: the steps of ``flow/shingle_gemm/shingle_gemm.mk`` with ORFS and the
top's hooks, 4 threads, on the top RTL of commit 2e1ed2f, synthesis to clock
tree in ``build/flow/shingle_gemm/rtl3`` and global and detailed route from
that tree in ``build/flow/shingle_gemm/rtl3b``. The tile is the routed tile of
commit 138b4b2, read from a copy of its views and GDS
(``build/flow/shingle_gemm/tile_views/tile_v1``), because the tile flow was
being run again. Slacks are at SS with the grade's derates in the functional
mode, and each hold figure gives its corner.

The run before this one (commit 5dad3be) ended in global route after the clock
tree with 833 of overflow, and its tree had a latency of 1.0 to 1.5 ns.

Congestion
----------

The congestion report of that run put most of the overflow in two places. The
first was the north corridor over T1, where the two stage-3 copies of the
broadcast and their inputs overlap. Copy 0 stood at x = 213 um, halfway
between the launch at x = 45 um and its far stage-4 copy (x = 381 um) but east
of its near one (x = 158 um), so its outputs ran back west over its own inputs
and four 137-bit buses shared the corridor over T1. The second was the top region's
units themselves. Timing-driven placement had pulled the activation
distributor (624 cells), part of the sequencer (464) and of the drain
controller (424) into the corridors, next to the stage fences they feed.

Three changes in the floorplan and placement fix this.

* ``floorplan.tcl`` keeps a stage that feeds stages west of its nearest stage,
  so copy 0 of stage 3 now sits at x = 96 to 136 um, upstream of stage-4 copy 0.
* ``floorplan.tcl`` fences every cell outside the corridor stages in an
  exclusive region ``top_region`` west of T0 (43% of its free area at the
  floorplan).
* ``region_claim.tcl`` wraps ``buffer_ports`` and ``detailed_placement`` in the
  placement, tree and route steps. The detailed placer moves every cell that
  belongs to no group out of a fence, and the port, repair, tree and hold
  buffers belong to none, so each one that lies in a fence joins it first
  (340 port buffers, 6,629 cells after placement repair and 8,681 after hold
  repair). Buffers kept by timing-driven global placement would land outside
  the fences, so its repair is virtual (``GPL_KEEP_OVERFLOW = 0``).

.. code-block:: text

   [INFO FLW-0311] u_broadcast/gen_first[0].u_stage: 376 cells, 74 um2, fence x 96.3 to 136.3 on the north side, tiles {}.
   [INFO FLW-0313] top_region: 12720 cells, 2125 um2, fence x 0.5 to 45.0, 43% of its free area.
   [INFO FLW-0501] region_claim: 6629 new cells join the fence they lie in

Virtual repair left the placement repair to string buffers along the long
nets, and one chain was fatal. The write flop of each FIFO wrapper drives the
write enable and all 64 mask bits down the pin edge of its memory, and repair
put a buffer at every pin, 60 in a row and 2.9 ns at SS (WNS -1,949 ps at
placement). ``pre_resize.tcl`` now gives such a net a buffer for every eight
memory pins before any repair (36 buffers).

Global route straight after placement (``shingle_gemm-grt``, on the placement
of an earlier synthesis of commit 028e18a with the same floorplan) converged in
9 of its 50 extra iterations with no overflow. The busiest cut of the north corridor
carries 503 nets against 679 tracks.

========  ====  ==========  ==================  ==================
corridor  tile  cut x, um   nets, run before    nets, this run
========  ====  ==========  ==================  ==================
north     0     47.0        178                 165
north     1     158.4       386                 503
north     2     269.7       408                 342
north     3     381.1       354                 346
north     5     603.8       350                 334
south     0     47.0        190                 100
========  ====  ==========  ==================  ==================

The cut at x = 158 um now holds the inputs of both stage-3 copies, the outputs
of copy 0 and stage-4 copy 0's nets to T0 and T1, which is the most the
broadcast tree needs anywhere.

Scan chains
-----------

``scan_stitch.tcl`` is unchanged. Chains 0 to 7 run through the tiles and then
667 to 669 top flops each, and chain 8 through the 167 clk_reg flops. The
listing is ``build/flow/shingle_gemm/scan_chains.txt``.

Clock tree
----------

The stock tree balanced all 3,000 register sinks of the strip from the west pin
as one H-tree, 11 to 12 buffers deep, with 1.0 to 1.5 ns of latency and up to
470 ps of spread inside one tile span. ``clock_trunk.tcl`` (sourced at the end
of ``pre_cts.tcl``) now builds the tree of the plan by hand and gives the tree
builder only its taps.

* A root buffer at the west pin feeds the tap of the top region and two trunks
  of BUFx16f, one buffer every 100 um at most. They part in the gap west of T0,
  one up to the north corridor and one down to the south corridor. Each runs
  east to the centre of the strip (x = 492 um) and splits twice, so that each
  tile pair gets a node in each corridor in the gap between its tiles, at the
  same distance from the root.
* Each node drives a BUFx24 tap for the corridor flops of its pair and side.
  The tree builder gets the nine taps, the 20 gated nets and ``clk_reg``
  (``-clk_nets``), so it neither buffers the trunk again nor leaves the gated
  registers without a tree.
* After the tree, ``tile_clock_attach.tcl`` moves each clock gate up its
  register tree by its own subtree's delay as before, puts both tile clock pins
  of a pair on its north node, and then delays each corridor tap to the tile
  flops (node arrival plus the tile's 195 ps of insertion) and the top region's
  tap to their mean, with BUFx2 stages in front of the tap buffer. Each round
  sizes the next by the delay one buffer gave.

.. code-block:: text

   [INFO FLW-0441] clock_trunk: 51 buffers, 1159 sinks on the region tap, 332 332 162 162 north, 209 225 203 203 south
   [INFO FLW-0433] clock_balance: round 0, clk_trunk_38 681.7 ps against 769.7, 4 buffers
   [INFO FLW-0433] clock_balance: round 0, clk_trunk_1 267.1 ps against 769.1, 25 buffers
   [INFO FLW-0433] clock_balance: round 1, clk_trunk_23 759.3 ps against 767.0, 0 buffers
   [INFO FLW-0433] clock_balance: round 1, clk_trunk_1 774.2 ps against 766.4, 0 buffers

The four pair nodes reach 545 to 548 ps at SS with the grade's derates (in a
trial on the placed database), and after balancing the mean arrival of every
tap's flops lies between 759 and 774 ps, against 765 to 770 ps for the tile
flops. The top region needed 25 buffers (500 ps), because its tap hangs at the
root while the pairs sit at the end of 920 um of trunk.

The tree builder's nets carry no non-default rule (``-apply_ndr none``). With
the kit's double spacing, the root net of one result buffer entry took 200
tracks of a cell that has 22 in the first global route after this tree, which
cleared only in its 25th extra iteration. Without the rule the same route
cleared in its 10th.

After the tree
--------------

Setup repair after the tree brought the functional WNS at SS from -702 ps to
+4.9 ps (placement parasitics). The worst paths left before it were the long
hops of the broadcast and of the core reset into the stage-3 copies. The
``rst_core_n`` bound, which failed by 270 ps with the stock tree, now has
325 ps to spare, because its input delay counts from a mean arrival of
0.77 ns instead of 1.2 ns. Hold repair ended at -25 ps
(``u_result_buffer/res_data[21]``, TNS -1.9 ns).

Global route
------------

Global route after the tree converged in 10 of its 30 extra iterations with no
overflow (126 s, after 750 s of pin access).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              996617        349424           35.06%             0 /  0 /  0
   M4             1096605        281804           25.70%             0 /  0 /  0
   M6              773008        103390           13.38%             0 /  0 /  0
   Total          5623986        930198           16.54%             0 /  0 /  0

=========  ====  ==========  ====  ======  ====
corridor   tile  cut x, um   nets  tracks  use
=========  ====  ==========  ====  ======  ====
north      0     47.0        167   677     25%
north      1     158.4       525   679     77%
north      2     269.7       348   679     51%
north      3     381.1       355   679     52%
north      5     603.8       352   679     52%
south      1     158.4       144   652     22%
=========  ====  ==========  ====  ======  ====

Repair after global route is skipped (``SKIP_INCREMENTAL_REPAIR``). In the run
on the first synthesis of this RTL it took 26 of the step's 53 minutes, and
its last legalisation stopped on a result buffer flop (``DPL-0017 cannot place
instance u_result_buffer/gen_entry[9].entry_data[20]``), because the default
search of 500 sites found no room in the south of the top region after hold
repair. ``region_claim.tcl`` now gives a legalisation called without arguments
the search of 2,000 sites that ``post_cts.tcl`` uses. With global route
parasitics the functional WNS at SS is -100.5 ps (reset from the stage-3 copy 1
into the control flops of stage-4 copy 3, a 390 um hop) and the worst hold,
also at SS, -38.9 ps (``gen_chain[0]`` into the result gearbox). The two ends
of that hold path hang on branches that part at the root, so about 700 ps of
the tree is not shared, and the grade's 0.95 and 1.13 derates on it cost more
than 100 ps of margin.

The tile clock pins hang on the pair nodes, whose nets the router takes as
leaf nets and routes on M2 to M4 in the north corridor. At global route the
pin of T0 sees about 600 ps of late arrival at SS, so its flops about 795 ps
with the tile's 195 ps, against 806 ps at the stage-4 flop that feeds it. Its clock
slew is 90 ps, though, against the 40 ps limit: each node drives two tile pins
55 um away on low metal. A buffer beside each tile pin would mend it.
``clock_report.tcl`` read the tile side from the first point of a path
launched at its clock pin, which is the tile's output, and the flop side at its
output pin. It now reads both at their clock pins. On the database of global
route it gives, with the grade's derates at SS (tile side at its pin plus the
195 ps of its view):

.. code-block:: text

   span    flops  flop min  flop mean  flop max  tile pin  tile pin + latency
   top      3515     797.8      858.9     897.2
   0         362     791.7      804.5     810.3     600.8               796.0
   5         202     779.9      784.4     814.7     579.8               775.1
   max in     693.7    807.6    778.5   -29.1  u_broadcast/gen_second[0].u_stage/control_out[11]$_SDFF_PP0_/QN -> gen_tile[1].u_tile/bc_last
   max out    840.8    778.5    830.0    51.5  gen_tile[1].u_tile/drain_data[3] -> gen_chain[1].u_stage/chain_out[3]$_DFF_P_/D

The skew of the worst setup path across each tile edge lies between -30 and
+52 ps, and the late arrivals of the top's flops and the tiles' estimated ones
between 775 and 897 ps, 122 ps in all. The top region is the outlier: with
global route parasitics its mean arrival is 60 ps after the corridors',
against 8 ps at the tree step, so the balance made with placement parasitics
does not hold there and should be repeated after global route. The hold rows
of the report add the tile's slow-view latency to a fast-corner pin arrival
and are not a measurement.

.. image:: img/shingle_gemm_route.png
   :width: 640

The picture shows the west end at global route, the top region with its four
FIFO macros and the first two tiles. It is not a routed layout. The top
region is filled to its east edge, and the corridors hold the stage fences,
with stage-3 copy 0 west of stage-4 copy 0 in the north corridor.

Detailed route
--------------

Detailed route started from the global route above with the kit's defaults.
Its first iterations took 30, 28 and 17 minutes, and the count of violations
then fell by about a tenth every 5 to 8 minutes, mostly end-of-line keep-out,
shorts and spacing on M2 to M4 in the corridors. The run was stopped in its
tenth iteration (1,062 violations at 90%), 2 h 33 min after it started, so
that this record could close.

============  ===========  ========
iteration     violations   minutes
============  ===========  ========
0             19,496       30
1             6,916        28
2             5,701        17
3             2,493        9
4             2,041        6
5             1,759        6
6             1,613        6
7             1,464        6
8             1,350        6
9             1,180        7
============  ===========  ========

At that rate the route needs well over an hour more. Lowering the use of M2
and M4 in the corridors (more of the broadcast on M6, which carries 13%) is
the next thing to try, judged on the violations of the first iterations.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing        1    131      0    404      0    194      0    246      0      9      0
   Short                0    555     25    209      9    450      1     12      0     30      0
   eolKeepOut           0    750      0    354      0    953      0     74      0     36      0

Before and after
----------------

==================================  =================  =================
figure                              run before         this run
==================================  =================  =================
top RTL                             d1adce7            2e1ed2f
placed cells, taps aside            36,094             30,568
top region cells in the corridors   about 1,700        88 (buffers)
global route after placement        not converged      0 overflow
clock latency at SS, flops          1.0 to 1.5 ns      0.78 to 0.86 ns
flop arrivals in one tile span      up to 470 ps       8 to 42 ps
setup WNS after the tree            -279 ps            +4.9 ps
hold WNS after the tree             -110 ps            -25 ps
rst_core_n bound                    -270 ps            +325 ps
global route after the tree         833 overflow       0 overflow
setup / hold at global route        not reached        -100.5 / -38.9 ps
detailed route                      not reached        1,180 violations
==================================  =================  =================

The 88 cells are repeaters of the drain controller's requests, which the
placement repair put under its name. The latency is the mean arrival of the
flops of each tile span and of the top region, and the spread is that within
each tile span, both at global route. The latencies and slacks of both runs
are from the flow with placement or global route parasitics and the grade's
derates, and rest on the tile's Liberty view and the typical-only FIFO view,
so they are estimates.

Not done
--------

Detailed route was stopped unfinished, so there is no routed database, no
merged GDS and no final report, and no sign-off of the layout
(``runs/shingle_gemm_signoff.rst``). The ECO stage
(``shingle_gemm-eco``, ``eco_timing.tcl``) was run only up to global route on
the database of global route, as a test of its steps, and not on a routed
database. The clock skew across the tile edge and the arrival spread over
both levels were not measured flat, and the tile clock pins' slew of 90 ps
is not mended. The tile views and GDS of the tile's
rerun did not arrive in time and were not used.
