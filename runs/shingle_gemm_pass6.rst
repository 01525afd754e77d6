Top sixth pass: fences legalised in place, on the fifth-pass tile
=================================================================

Runs: the top flow at 8 threads from synthesis to global route
(``make shingle_gemm-step SHINGLE_GEMM_STEP=5_1_grt SHINGLE_GEMM_TILE_VIEW=tile
TILE_VARIANT=split``), then ``SHINGLE_GEMM_STEP=finish``, at commit 156d8ac,
on the views of the fifth-pass tile (``runs/gemm_tile_pass5.rst``, mean
register latency 153.0 ps at SS). Slacks are at SS with the grade's derates in
the functional mode unless a corner is named.

Cause of the fifth pass's crowding
----------------------------------

The fifth pass's detailed route left 3,744 of its 4,132 markers between
x = 130 and 180 um in the north corridor (``runs/shingle_gemm_pass5.rst``).
Their x positions, from the router's report after its fifth iteration, in
2 um bins (bins with fewer than 10 left out):

.. code-block:: text

   130: 77  132: 158  134: 179  136: 158  138: 259  140: 619  142: 313
   144: 665  146: 395  172: 257  174: 329  176: 311  178: 25

Nothing lies between x = 148 and 172 um, the middle of the fence of the
second broadcast stage's copy 0 (138.3 to 178.4 um). The cells of that
stage, counted by 10 um bins of x at each placement step of the fifth pass
and of the fourth:

==============================  ======  ======  ======  ======  ======
step (stage cells per bin)      130     140     150     160     170
==============================  ======  ======  ======  ======  ======
global placement, fourth        34      92      90      72      60
global placement, fifth         38      90      88      71      61
after repair, fifth             41      92      88      71      61
detailed placement, fourth      34      98      89      71      61
detailed placement, fifth       53      155     11      24      110
==============================  ======  ======  ======  ======  ======

Global placement and repair left the stage where the fourth pass had it;
the detailed placer then emptied the middle of the fence and packed both
ends to full rows (cell width per 4 um of the fence's 25 rows: 94 and 83 um
at x = 140 and 144, 2 to 20 um from 148 to 164). Nothing blocks those sites:
no placement blockage, no fixed cell, no halo, and eight buffers put there by
hand legalised in place (0.2 um). Running the stage's legaliser alone on the
fifth pass's resized database repeated the pattern, and the mean distance that
each fence's members moved showed two fences apart from the rest: the second
stage's copy 0 (5.05 um) and the south first stage's copy 1 (4.17 um), against
0.07 to 0.2 um for every other fence. In each of them at least one member
(a repair buffer claimed by its centre) stood with part of its outline outside
the fence. OpenROAD's detailed placer then gives up its first pass for the
whole fence and packs the fence from its boundary. With every member moved
inside its fence first (65 cells by up to a cell width), the same legaliser
moved those fences' members by 0.16 and 0.09 um on average.

Fix: ``region_claim.tcl`` moves every member of a fence inside it before each
detailed placement (``clamp_fenced_cells``).

The other explanations tried on the same database did not hold. Spreading
the repeaters in the corridors by density found no stretch over 70% after
repair; the cells of the stretch are small (the corridor there was 25 to 67%
full by area). Estimating signal wires on M4 and M5 in place of the platform's
M2-to-M3 figure, and keeping BUFx2 and BUFx3 out of the repair, both added
repeaters (11,922 and 15,330 against 11,691), so the repeater count is not set
by wire resistance.

Placement and clock tree
------------------------

The legaliser now moves 65 fence members inside their fences at the
placement step and 30, 460 and 7 at the tree and route steps. In the north
corridor at x = 125 to 185 um the global-route database holds 1,836 cells
(2,010 in the fifth pass, 1,735 in the fourth), and the second stage's fence
is filled evenly (31 to 55 um of cell width per 4 um from x = 140 to 168).

Repair at the resize step inserted 1,989 and 11,691 buffers (2,771 and 11,782
in the fifth pass, whose tile views were the fourth pass's). The tree step
placed 3,430 hold buffers (1,822 endpoints; 3,496 in the fifth pass).

Global route
------------

Global route ended with no overflow after 9 extra iterations, as many as in
the fourth pass (43 in the fifth). An earlier draft of this record said that
it needed none; that was wrong, and the log of the rebuild below, whose
figures are the same, shows the nine. Routing took 2 min 23 s there. The corridor
report of the hook:

.. code-block:: text

   corridor  tile  cut x (um)  nets  tracks   use  overflow
   north        1       158.4   519     679   76%         0
   north        2       269.7   347     679   51%         0
   north        3       381.1   362     679   53%         0
   north        5       603.8   355     679   52%         0
   (every other cut at 29% or less)

Setup on the global route's parasitics is met (+18.3 ps; −1,848 ps in the
fifth pass, whose worst path was a detoured broadcast bit), and hold reads
−17.7 ps there. The detours had also made the clock pins of T1 and T2 late;
the tile pins now read within 9.5 ps of each other:

.. code-block:: text

   gen_tile[0] pin 562.9  [1] 556.1  [2] 556.1  [3] 556.9  [4] 555.8  [5] 554.8  [6] 553.7  [7] 553.4
   taps against 709.0 ps: region 773.2, north 716.5, 712.2, 713.2, 703.5 (and 708.6 to 721.0)

The region's tap (3,776 registers) reads 64 ps late on the global route's
parasitics; the rebalance is measure-only (``CLOCK_REBALANCE``), so the routed
database's extraction decides.

Rebuilt from an empty build folder and routed
---------------------------------------------

On a new machine the whole pass was built again from an empty ``build/`` at
commit de8ada1: the tile by the targets that ``make signoff`` runs
(``runs/gemm_tile_pass5.rst``, the same database as before), then
``make shingle_gemm-step SHINGLE_GEMM_STEP=5_1_grt`` and
``SHINGLE_GEMM_STEP=finish`` with ``SHINGLE_GEMM_TILE_VIEW=tile
TILE_VARIANT=split`` at 8 threads, the tile's sign-off run going on beside
it. The one change against the run above is the guide rewrite of the clock
trunks after global route (``runs/clock_layers_cause.rst``), which comes
after every figure above; those figures came out the same (1,989 and 11,691
repair buffers, 3,430 hold buffers, the same tile pin arrivals, corridor
report and the 9 overflow iterations). The rewrite moved 299 guide runs of
46 trunk nets onto M6 and M7 and widened 1,005.

Stage times (the flow's own log of each step):

==============================  ========
step                            time
==============================  ========
synthesis                       1:46
floorplan, macros, taps, grid   2:50
placement                       11:38
clock tree (with hold repair)   11:12
global route                    12:04
detailed route, 12 iterations   1:49:29
fill, final report, GDS         8:57
==============================  ========

Detailed route, capped at 12 iterations as in the fourth pass:

============  ===========  ===========
iteration     violations   fourth pass
============  ===========  ===========
0             19,374       19,857
1             6,242        5,957
2             4,782        5,041
3             1,212        1,927
4             836          1,550
5             716          1,166
6             484          875
7             445          739
8             444          716
9             389          595
10            248          452
11            205          351
12            179          237
============  ===========  ===========

Where the 179 are, from the router's final report: 13 in the top region
(173 in the fourth pass, which had 11,131 hold buffers there; this pass has
3,430, 2,996 of them in the region), and 166 in two spots of the north
corridor, each about 3 by 5 um at y = 140 to 145 um:

* x = 134 to 136 um (80): where the first broadcast stage's copies 0 and 1
  meet, on M2 (34) and M4 (33), end-of-line keep-out 39, shorts 18; nets of
  ``gen_first[0]`` and ``gen_first[1]`` and repair buffers.
* x = 361 to 364 um (86): the second stage's copy 1 with the scan-enable
  tree's ``scan_enable_tree_630_y`` and tile broadcast nets, on M2 (40),
  M4 (25) and M3 (15), shorts 30, end-of-line keep-out 31.

In an 8 by 8 um window round each spot the cells cover 60% and 55% of the
area with 1,373 and 1,206 pins (292 and 257 cells), against 16% and 484 pins
at x = 250 um in the same corridor: the violations sit where small cells
crowd, so pin access, not track supply, is what the router could not solve
there.

Both spots are at a fence's end that faces the stage before it. The first
lies at the east end of ``gen_first[0]``'s fence (x = 96.3 to 136.3 um, the
second stage's copy 0 starting at 138.3 um): within 2 by 3 um of it stand
24 of the stage's scan flops, 37 of its INVx4 and 40 repeaters (BUFx2 and
BUFx3) of the global-route repair. The second lies at the west end of
``gen_second[1]``'s fence (x = 361.1 to 401.1 um): 26 scan flops, 22
inverters, 36 repeaters and 12 slew buffers. The stage's flops are drawn to
the end of their fence nearest their inputs, and the repeaters of the nets
that pass them fill the rows beside it. Spreading the cells at these fence
ends (padding for the stage's flops and inverters, or a density bound on a
strip at each fence end) is the next pass's change; it has not been tried.

Checks of the project on the routed top:

.. code-block:: text

   clock-layers: FAILED, shingle_gemm: 23 of 245 trunk nets off M6/M7 beyond the allowance, 0 unrouted, 92.9% of trunk wire on M6/M7
   slvt-share: passed, whole block 19.4% SLVT, at most 32% (tile 19.2%, top 21.6%)

The fourth pass had 49 of 270 trunk nets off (78.3%). The hold buffers of
the tree step by path class (``make hold-buffers``), the largest classes:

=======  =========  =============================================
buffers  endpoints  class
=======  =========  =============================================
1,127    572        into the FIFO macros, region flops to the same branch
629      64         port ``act_data`` into region flops
619      64         port ``wt_data`` into region flops
307      179        S01 flops into the result buffer's entry gates
207      179        scan, region to region
=======  =========  =============================================

By endpoint kind: functional 1,374, macro 1,127, clock-gate enables 496,
scan 433. The two stream ports take nearly ten buffers an endpoint: their
minimum input delay counts from the clock at the port, while the region's
flops see it some 700 ps later through the tree.

Timing of the routed database on sign-off's parasitics (a run of the
``parasitics`` check alone, ``--out build/signoff/shingle_gemm_rc``), as the
ECO script reads it before its edits:

.. code-block:: text

   eco_timing before: setup 39.4 / 382.4 ps, hold -9.9 / -40.0 ps (slow / fast),
   1626 data nets over 60 ps at slow, worst 227.2 ps

The worst slews are on the scan-enable tree that ``scan_enable_tree.tcl``
builds (227.2, 179.5 and 138.6 ps on ``scan_enable_tree_628_y``, ``_692_y``
and ``_671_y``), which the flow marks dont_touch so that its repair leaves
it alone, and so does the ECO. Each of those three nets is driven by one
BUFx4f and has eight loads spread over 130 to 185 um of the north corridor
(``_628_y``: driver at x = 339.4 um, loads from x = 176.8 to 361.7 um): the
tree's branches are far longer than a BUFx4f can drive within 60 ps. The
tree builder must bound the span of each buffer's loads; it has not been
changed yet.

Pictures of this database: ``runs/img/shingle_gemm_strip.png`` (the whole
routed strip) and ``runs/img/shingle_gemm_clock.png`` (its clock wiring), by
``make shingle_gemm-images``.

Flat timing over both levels (``make flat-timing``, on sign-off's netlists
and parasitics of the sixth-pass top and the rebuilt fifth-pass tile):

.. code-block:: text

   flat_timing: func FF FAILED, setup 406.9 ps, hold -14.5 ps, boundary skew 51.6 ps over 4256 checks, arrival spread 112.0 ps over 42620 pins
   flat_timing: func SS FAILED, setup 39.4 ps, hold -9.9 ps, boundary skew 67.4 ps over 4256 checks, arrival spread 114.6 ps over 42620 pins
   flat_timing: shift FF FAILED, setup 703.5 ps, hold -14.5 ps, boundary skew -113.9 ps over 4314 checks, arrival spread 100.9 ps over 42620 pins
   flat_timing: shift SS FAILED, setup 382.8 ps, hold -9.9 ps, boundary skew -186.7 ps over 4314 checks, arrival spread 107.2 ps over 42620 pins
   flat-timing: FAILED, 0 of 4 sessions passed, worst setup 39.4 ps, hold -14.5 ps, boundary skew -186.7 ps, arrival spread 114.6 ps (limit 100 ps)

The fourth pass read 194 ps of spread and −299 ps of skew across the tile
edge. In func the skew across the edge is now within 100 ps at both corners.
The spread runs from 655.7 ps (the result buffer's first entry) to 770.3 ps
(its last entry) at SS, both in the top region. In shift the worst edge
path is the scan lockup of tile 3 into a flop of tile 4
(``gen_tile[3].u_tile/scan_lockup_7/Q`` to ``gen_tile[4]``'s
``write_data_q[47]``, −186.7 ps); whether the skew measure should take a
lockup element's launch as it does a flop's has not been examined.

Sign-off of the routed top
--------------------------

``signoff run signoff/shingle_gemm.toml -j 4`` on this database (without
the ECO), beside the ECO run and the flat timing above. When this record
was written, after 89 minutes, every check but ``drc`` (150 of its 301
windows done) and the ones that follow it had reported; the verdict,
``levels``, ``goals``, ``faults`` and ``record`` had not. Passed: lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, power, parasitics, corners, sdc,
constrained, exceptions. Open, each with its row in ``signoff/pending``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed   slew/func/SS: 4393 pins over; worst u_broadcast/gen_second[0].u_stage/data_out[28]$_DFF_P_/SE 0.2272 ns
   OPEN  slack        31 of 36 items passed  hold/func/FF: -0.014528 ns, u_act_distributor/aw_data[19]$_DFF_P_/QN to u_broadcast/gen_first[0].u_stage/data_out[92]$_DFF_P_/D; 46 of 13468 endpoints miss
   OPEN  clocks       14 of 16 items passed  slew/func/TT: 80.453 ps (at most 40), gen_chain[0].u_stage/chain_out[10]$_DFF_P_/CLK; 70 of 5775 pins over
   OPEN  lvs          6 of 7 items passed    shorts: 23 shorts
   OPEN  ir           1 of 2 items passed    drop/VSS: 1.6499 % (at most 1.5), 11.5 mV at u_weight_ingress/word_data[23]$_DFF_P_ (1.458, 151.2)
   OPEN  routing      3 of 20 items passed   rules at x = 134 to 136 um and 361 to 364 um, y = 140 to 145 um; Metal_Spacing/M5 VSS to act_data pins at y = 151.2 um

Setup passed in every mode and corner. The hold misses at SS are 5
endpoints (−9.9 ps) and in shift at TT one, from ``scan_in[8]`` (−5.3 ps).
LVS was traced this time (the top's supply vias are named apart from the
tile's); its 23 shorts are on nets of the router's leftovers. The drop on
VDD is within its 1.5% share on the denser grid; VSS is at 1.65% at the
north-west corner. Besides the two spots, routing reports M5 spacing between
VSS and ``act_data`` pins at y = 151.2 um, the north edge above the top
region.

