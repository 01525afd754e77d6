Top scan stitching, clock tree and routing
==========================================

Runs: ``make -f flow/shingle_gemm/shingle_gemm.mk shingle_gemm-cts`` and
``shingle_gemm-final`` on the three-lane RTL of commit d1adce7, ORFS with the
top's hooks, 4 threads. The tree was developed on tile views written from the
tile's database after its own tree (``SHINGLE_GEMM_TILE_VIEW = cts``, an
insertion delay of 195 ps at SS), and the routing on that database. The final
run uses the routed tile's own views (``SHINGLE_GEMM_TILE_VIEW = tile``). Slacks
are at SS with the grade's derates and placement parasitics unless a table says
otherwise.

Scan chains
-----------

``flow/shingle_gemm/scan_stitch.tcl`` runs at the start of the tree step, on the
placed database. Chains 0 to 7 keep the RTL's path through the tiles, T0 to T7,
and the buffers from T7's ``scan_out[c]`` to the port are removed. Each chain
then runs through a share of the top's clk_core flops and ends in a new port
buffer. Chains 0 to 3 sweep the north corridor and chains 4 to 7 the south one,
east to west, four flops apart, and then the top region, which is split by
height so that both groups of chains get the same number of flops. The top
region is walked in 5 um columns, down and up in turn. Chain 8 takes the 165
clk_reg flops from a new buffer at ``scan_in[8]`` to one that replaces the tie
cell at ``scan_out[8]``.

=====  ==========  =====================================================
chain  top flops   path
=====  ==========  =====================================================
0      669         scan_in[0], T0 to T7, north corridor, top region north
1      669         as chain 0
2      665         as chain 0
3      668         as chain 0
4      668         scan_in[4], T0 to T7, south corridor, top region south
5      668         as chain 4
6      668         as chain 4
7      667         as chain 4
8      165         scan_in[8], clk_reg flops of the top region
=====  ==========  =====================================================

The seven synchronisers (five gemm_sync, two gemm_reset_sync) are found by
their module instances. Each first stage is followed in its chain by its own
second stage, so it feeds nothing but that flop, and no synchroniser flop ends
a chain. ``build/flow/shingle_gemm/scan_chains.txt`` lists every chain in
order, one element a line (chain, position, element, pin). Every SDFH stage
returns QN, so each top flop inverts, and the tile chains invert as the tile's
record states.

Clock tree
----------

The memory and tile clock pins are taken off ``clk_core`` before the tree is
built, so the tree builder sees only the flops and the clock gates. After the
tree, ``macro_clock_attach.tcl`` hangs each FIFO clock pin on the nearest
register leaf. ``flow/shingle_gemm/tile_clock_attach.tcl`` then takes the
corridor flop nearest each tile's clock pin, within the tile's span, and puts
the tile pin on the ancestor of that flop's leaf whose arrival is nearest the
flop's arrival less the tile's insertion delay (195 ps in its slow view). The
tile's own flops and the corridor stages beside it therefore share one branch
down to that point and see about the same clock. Each clock gate is moved the
same way, by the delay of its own subtree, because the tree builder otherwise
builds the gates a short tree of their own. Tree buffers left without a load
are removed.

.. code-block:: text

   [INFO FLW-0431] clock_attach: gen_tile\[1\].u_tile on clknet_3_3_1_clk_core_regs, driver arrival 1157.3 ps for a target of 1157.8 ps
   [INFO FLW-0431] clock_attach: gen_tile\[5\].u_tile on clknet_2_3_0_clk_core_regs, driver arrival 1013.5 ps for a target of 1021.6 ps
   [INFO FLW-0431] clock_attach: u_result_buffer/gen_entry\[0\].u_entry_gate/gate on net51803, driver arrival 1322.0 ps for a target of 1324.3 ps

Every tile pin lands within 20 ps of its target, but the target rests on one
flop, and the tree itself is the weak point. The stock builder balances all
3,000 register sinks of the 940 um strip from the west pin as one H-tree, 11 to
12 buffers deep with 700 um of wire to the average sink, so the latency at SS is
1.0 to 1.5 ns, and the flops of one tile span spread by up to 470 ps. The aged
derates on that much unshared tree are several times the 100 ps skew budget.
``clock_report.tcl`` on the database of the cts-view run after repair, with the
grade's derates, reads the tile edge so (late arrivals in ps at SS, tile side
at its pin plus the 195 ps of its view):

.. code-block:: text

   span    flops  flop min  flop mean  flop max  tile pin  tile pin + latency
   top      3230    1403.4     1530.8    1973.9
   1         566    1395.7     1696.9    1870.2    1814.3              2009.5
   4         175    1426.4     1503.4    1600.6    1497.5              1692.8
   max in     608.9   1525.5   1860.3   334.9  u_broadcast/gen_second[3].u_stage/data_out[15]$_DFF_P_/QN -> gen_tile[6].u_tile/bc_data[15]
   max out    826.2   2009.5   1642.8  -366.7  gen_tile[1].u_tile/bank_ready -> gen_south_second[0].u_stage/control_out[2]$_SDFF_PP0_/D
   min out   -127.2   1065.0    966.1   -98.9  gen_tile[2].u_tile/bank_ready -> gen_south_second[1].u_stage/control_out[1]$_SDFF_PP0_/D

The skew of the paths across the tile edge therefore runs from -367 to +381 ps,
against the plan's 100 ps, and the hold misses at the tile outputs follow from
it. Setup across the edge still has 560 ps or more to spare.

==============================  =================  =================  ===========================
                                branch buffers     pins re-hung,      pins and gates re-hung
                                per tile           gates left         (final run, tile views)
==============================  =================  =================  ===========================
top flops, late arrival, ps     1,398 to 1,527     about 1,000        1,000 to 1,350
tile pin vs target, ps          +600 to +750       within 16          within 18
setup WNS after the tree, ps    -188               -174               -279
hold WNS at start of repair     -336               -436               -321
hold WNS after repair, ps       -222 (old run)     -395               -110
==============================  =================  =================  ===========================

The first attempt gave each tile a buffer of its own that drove its clock pin
and the corridor flops of its span. The tree builder put those buffers on its
macro tree with the clock gates, and the tile pins came out 600 to 750 ps after
the corridor flops instead of 195 ps before them. A first run on views written
from the tile before its tree (``preliminary``) gave the tile 2,568 ps of
insertion delay and a setup WNS of -2,853 ps, and was stopped.

The setup misses left after the tree are not logic. The worst is the bound on
``rst_core_n`` (``set_max_delay 1.25 ns -ignore_clock_latency`` against an
input delay taken at the mean clock arrival of about 1.2 ns), and the next is
``res_ready`` into the sequencer, whose capture flop is 210 ps ahead of the mean
arrival. Repair cannot mend either, and it spent over half an hour on them, so
setup repair in the tree step stops at -200 ps (``SETUP_SLACK_MARGIN``). The
remedy is a tree of lower latency, with the trunk of the plan: buffers placed
along the north corridor, one branch a tile, and only the branch nets given to
the tree builder.

Global route and the corridors
------------------------------

Global route was judged first, on the placed database. With the kit's
adjustment of 0.25 on every layer it did not converge (the placement run's
attempt was stopped after 20 extra iterations). The overflow sat in the north
corridor over T1 and T2, where the two stage-3 copies of the broadcast and
their inputs overlap, and the nets then spilled onto the tiles' edges. At its
busiest point the north corridor carries 453 nets (the south one 147), against
about 680 horizontal tracks of M2, M4 and M6 less the supply straps.

=====================================  ==========  ==============  =====  =====  =====
adjustment                             iterations  total overflow  M2     M4     M6
=====================================  ==========  ==============  =====  =====  =====
0.25 on every layer (kit)              5           5,674           2,802  1,560  376
0.10 on every layer                    10          1,098           366    166    111
0.10 on M2, none on M4 and M6          15          78              35     24     18
=====================================  ==========  ==============  =====  =====  =====

The corridors hold long parallel runs only, so ``pre_route.tcl`` keeps M4 and
M6 underated there and leaves a tenth of M2 for pin access in the stage
fences. ``corridor_report.tcl`` runs after every global route and writes
``corridor_route.rpt``, with the nets and tracks at the gap west of each tile
and the overflow summed over each corridor span.

After the tree
~~~~~~~~~~~~~~

On the database after the tree and hold repair, global route with these
adjustments still ended congested, and the step stopped with ``GRT-0116``
after its 30 extra iterations.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              996606        356520           35.77%             3 /  0 / 440
   M4             1096605        340256           31.03%             8 /  0 / 141
   M6              773008        114684           14.84%             9 /  1 / 63
   Total          5623975       1179560           20.97%            20 /  6 / 833
   [ERROR GRT-0116] Global routing finished with congestion.

``corridor_report.tcl`` on the failed database (nets and tracks at the gap west
of each tile, overflow over each tile's span):

========  ====  ==========  ====  ======  ====  ========
corridor  tile  cut x, um   nets  tracks  use   overflow
========  ====  ==========  ====  ======  ====  ========
north     0     47.0        178   677     26%   0
north     1     158.4       386   679     57%   102
north     2     269.7       408   679     60%   17
north     3     381.1       354   679     52%   0
north     4     492.4       200   679     29%   0
north     5     603.8       350   679     52%   0
north     6     715.1       178   679     26%   0
north     7     826.5       228   679     34%   0
south     0     47.0        190   652     29%   0
south     1     158.4       166   652     25%   0
south     2     269.7       176   652     27%   0
south     3     381.1       152   652     23%   0
south     4     492.4       117   652     18%   0
south     5     603.8       126   652     19%   0
south     6     715.1       120   652     18%   0
south     7     826.5       115   652     18%   0
========  ====  ==========  ====  ======  ====  ========

A further 661 of overflow lies outside the corridors, on the north edge of T1
and T2 and across them. The nets there are short ones of the corridor over T1
that found no track and were sent over the tile. Among them is the input of
``u_act_distributor/aw_data[35]``, a flop placed at x = 196 um, 150 um east of
the top region, with a hold buffer at x = 160 um. The activation distributor
and other units of the top region reach into the north corridor, where the
broadcast's stage-3 copy 0 and the inputs of copy 1 already overlap, so the
corridor over T1 and T2 carries both. The fix is in the floorplan: a fence that
keeps the top region's units west of T0, and the stage-3 copy 0 moved so that
its outputs do not double back over its own inputs.

.. image:: img/shingle_gemm_route.png
   :width: 640

The picture shows the west end at global route, the top region with its four
FIFO macros and the first two tiles. It is not a routed layout. The cells of
the corridor over T0 and T1 are the spilled top region logic and the stage
fences.

Not run
-------

Detailed route, fill, the final report and the GDS merge with the tile's
``6_final.gds`` did not run, because global route stops first. The run on the
routed tile's views (``SHINGLE_GEMM_TILE_VIEW = tile``) finished its tree step
with a hold WNS of -110 ps (TNS -1.38 ns, 97 hold buffers) and was in global
route when this record was written. Its first attempt stopped in the post-tree
detailed placement (``DPL-0034``, 53 result buffer flops not legalised after
the hold buffers), and ``post_cts.tcl`` now legalises with a displacement of
2,000 sites (largest move 43 um). The tile-edge skew of that run was not
measured.
