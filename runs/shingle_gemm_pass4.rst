Top fourth pass: corridor reset, scan links, odd-width supply vias
==================================================================

Runs: the top flow at 8 threads from synthesis (``make shingle_gemm-step
SHINGLE_GEMM_STEP=synth``, then ``SHINGLE_GEMM_STEP=finish``) at commits
f57e560 to c0f9295, against the third-pass tile's views and GDS. The tile was
being built again at the same time (``runs/gemm_tile_pass4.rst``) on the
frozen pin map of the third pass, and its new abstract is identical to the old
one (``diff`` of the two LEF files is empty), so the top was placed and routed
on the same tile outline and pins. Slacks are at SS with the grade's derates
in the functional mode unless a corner is named.

Changes that the third pass called for
--------------------------------------

=======================================  ===========================================
third pass (``shingle_gemm_pass3``)       change
=======================================  ===========================================
8,781 M4.W.3 markers: the 96 nm M4 of    one row of V4 cuts on the memories' supply
the two-cut V4 vias on the memories'     bars, and after pdngen each such via takes a
96 nm supply bars                        twin whose M4 is 72 nm, centred on the cut
                                         (``flow/common/via_enclosure.tcl``, both
                                         levels; 2,064 vias at the top, 4,730 in
                                         the tile)
−66.8 ps and 248 ps of slew: the core    a net with loads in both corridors gets one
reset's repeaters ran along the south    BUFx12f for each corridor's loads, at the
corridor and crossed a tile's height     corridor's mouth in the top region
to stage-3 copy 1                        (``pre_resize.tcl``; only ``rst_core``
                                         qualifies)
315 ps of slew on the tile-to-tile scan  the 56 links keep no repair, and the tile's
links: their buffers stood in both       ``scan_out`` port buffer is a BUFx12f
corridors, so each link crossed the      (``pre_resize.tcl``, tile
strip twice                              ``scan_stitch.tcl``)
2.99% drop at FIFO macro 0               the FIFO grid takes the tile's M5 straps for
                                         the same register file (0.216 um at
                                         1.35 um)
=======================================  ===========================================

Two more changes were tried and taken back, since the resize step read far
worse with them. Naming the don't-use list in the scan-enable hook, which runs
``repair_design`` on every net before the flow names that list, was meant to
keep the 1-drive hold buffer HB1xp67 out of the scan-enable tree (up to
185 ps of slew in the third pass). A slew margin of 15% was meant for the
1,420 slew misses between 60 and 65 ps. The resize step's report
(``3_resizer.rpt``) on the same global placement:

==========================================  ============  ============
resize step                                 WNS, ps       TNS, ps
==========================================  ============  ============
third pass                                  −524.7        −1,477
don't-use list named, slew margin 15%       −1,668.5      −207,819
don't-use list named, no margin             −1,541.6      −128,336
neither (this pass)                         −106.8        −748
==========================================  ============  ============

With the list named, the fan-out of the result port's read pointer into the
``res_data`` multiplexers became a chain of 50 BUFx2 along the south edge,
0.3 to 0.8 um apart (25 ps each). Why the first repair builds that chain
only with the list named was not traced. The scan-enable tree therefore still
takes HB1xp67 at the top; the tile names the list (``SCAN_ENABLE_DONT_USE``).

Clock tree
----------

The tree step stitched the nine chains as before (702 to 699 top flops in
chains 0 to 7, 167 in the clk_reg chain). Hold repair stopped at 7,442 buffers
on the resizer's default cap of 20% of the instances (``RSZ-0060``) with
−34.3 ps left. The third pass had placed 7,865 hold buffers (its log's count
of 598 is not the number placed) and ended at −34.6 ps. With the cap at 30%
(``post_cts.tcl``, c0f9295) the repair ended with every hold check met at the
10 ps margin:

.. code-block:: text

   final |   0 |    42 |  2 | 0 | 0 | +0.0% | 50.473 | -40820.3 | 0.0 | 0 | u_job_queue/run_kc_minus1\[2\]$_SDFFE_PP0P_
   final |   2 | 11131 |  0 | +0.7% | 10.003 |  0.000 | u_result_buffer/gen_entry[13].entry_data[39]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 11131 hold buffers.

Global route
------------

No overflow, as in the third pass. The flow's report on the global route
gives a worst setup slack of −1.3 ps (TNS −1.3 ps) against −246.7 ps in the
third pass, and 2,814 pins over the slew limit (2,606). The worst slews are
now the scan-enable tree's HB1xp67 repeaters in the north corridor (up to
162 ps) and the clock pins of the two result port gates (142 ps).

The clock report on the global route (late arrivals at SS, the tile side at
its pin plus the view's 194.8 ps of latency) puts the flops between 797.9 and
904.1 ps (106 ps), as in the third pass:

.. code-block:: text

   span    flops  flop min  flop mean  flop max  tile pin  tile pin + latency
   top      3776     797.9      873.4     904.1
   0         363     819.2      831.0     837.4     628.7               823.5
   7         106     811.6      816.5     858.6     620.2               814.9

Detailed route
--------------

Capped at 12 iterations as before, at 8 threads (2 h 17 min, 2 h 36 min in
the third pass):

============  ===========  ===========
iteration     violations   third pass
============  ===========  ===========
0             19,857       18,308
1             5,957        6,014
2             5,041        4,640
3             1,927        1,750
4             1,550        1,419
5             1,166        1,228
6             875          1,033
7             739          901
8             716          795
9             595          749
10            452          384
11            351          298
12            237          159
============  ===========  ===========

173 of the 237 lie in the top region (x < 100 um), 99 in the third pass, and
64 in the north corridor, 59 of them near x = 350 um where the stage-3 and
stage-4 copies meet, as before. The top region now holds 11,131 hold buffers
in place of 7,865.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0     10      0      2      0      0
   EOL                  0      5      0      6      0      8      0      0      0
   Metal Spacing        1      4      0     18      0      7      0     13      0
   Recheck              0     11      0     10      0      2      0      0      0
   Short                0     40      1     11      0     13      0      0      2
   eolKeepOut           0     18      0     26      0     29      0      0      0

Final report
------------

The fill and final steps ran on the third-pass tile's views and GDS; the GDS
was then merged again with the signed-off tile's (``make shingle_gemm-step
SHINGLE_GEMM_STEP=do-gds SHINGLE_GEMM_TILE_VIEW=tile TILE_VARIANT=split``).
The flow's final report reads a worst setup slack of +24.7 ps with no failing
endpoint (−66.8 ps in the third pass), 211 hold violations (worst −52.8 ps,
with the flow's SDC, in which the shift paths are timed), and 3,551 pins over
the slew limit (3,315).

.. image:: img/shingle_gemm_route.png
   :width: 640

In the picture, the gap between the first two tiles carries the eight scan
links, straight from the mid-height ``scan_out`` pins of tile 0 up to
the ``scan_in`` pins of tile 1.

Sign-off
--------

``signoff run signoff/shingle_gemm.toml -j 10 --record`` on this database, the
signed-off tile's views and GDS, and the pending rows of the third pass less
those of setup, the levels and the record. It took 1 h 4 min:

.. code-block:: text

   SIGNOFF OPEN shingle_gemm (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks,
     electrical; not applicable: frozen, antenna, rebuilt, faults, record

No check failed outside a pending row, and the rows now carry this run's
figures. ``runs/signoff.csv`` has the top's figures for the first time.

=============  ===============================================================
check          result
=============  ===============================================================
passed         lock, placement, size, design, structure, grid, crossings,
               equiv, parasitics, bench, macros, coverage, corners, rtl,
               gatesim (24 of 24), constrained, exceptions, power, sdc,
               mutants, levels (the tile's run says PASS), goals
slack          setup met in every mode and corner (+24.7 ps at SS, the result
               port's read pointer into ``out_data[117]``); hold −23.5 ps at FF
               (101 endpoints) and −11.4 ps at SS (31 endpoints), into the
               first corridor stage's copy 0
electrical     3,518 pins over the 60 ps slew limit at SS, 182 at TT, 102 at
               FF; worst 206.8 ps at SS on the scan-enable tree
               (``wire61380/A``), and 141 ps at FF on the clock pins of the
               result port's gates
clocks         slew at TT 70.3 ps on the drain chain stage flops against 40 (54
               of 5,775 clock pins)
routing        19 of 22 rule items and 63 shorts, near x = 28 um in the top
               region and x = 362 um in the north corridor
ir             2.78% on VDD at weight FIFO macro 0 and 2.06% on VSS at the
               north-west corner, against 1.5%
drc            no M4.W.3 marker (8,781 in the third pass); gds/cells, and
               M4.S.1 (190), M4.S.2 (16), M4.AUX.3 (10), M6.AUX.3 (7), V3.S.1
               (1) and V3.S.2 (2) where the router left violations
lvs            not traced: the GDS's ``gemm_tile`` is not drawn as in the
               tile's own GDS (below)
=============  ===============================================================

The LVS and ``gds/cells`` miss comes from a name clash. With its M5 straps
now 0.216 um wide, the top's FIFO grid generates a via named
``via4_5_216_32_1_1_250_58``, as the tile's own grid does, but the top's has a
32 nm M4 and the tile's a 24 nm one. The merged GDS can hold only one cell of
that name and keeps the top's, so every such via inside the tiles changes.
KLayout shows the two ``VIA_via4_5_216_32_1_1_250_58`` cells with M4 boxes of
(−432,−64;432,64) and (−432,−48;432,48) in 0.25 nm units, and the XOR of the
top's ``gemm_tile`` with the tile's GDS is empty on M1, M2 and V1, with 29,490
4 nm slivers on M4. In the third pass the FIFO straps were 0.12 um wide and no
name was shared. The levels' generated vias must be kept apart by name.

Own checks
----------

``make flat-timing FLAT_OUT=build/own_checks/flat_timing/pass4`` on the
sign-off netlists and parasitics of both levels (the tile's split variant):

.. code-block:: text

   flat_timing: func SS FAILED, setup 24.7 ps, hold -32.3 ps, boundary skew -280.8 ps over 4256 checks, arrival spread 194.0 ps over 42620 pins
   flat_timing: func FF FAILED, setup 371.6 ps, hold -52.8 ps, boundary skew -177.9 ps over 4256 checks, arrival spread 152.6 ps over 42620 pins
   flat-timing: FAILED, 0 of 4 sessions passed, worst setup 24.7 ps, hold -52.8 ps, boundary skew -298.6 ps, arrival spread 194.0 ps (limit 100 ps)

Flat setup agrees with sign-off (+24.7 ps). The skew across the tile edge
and the arrival spread are as in the third pass (−289.4 and 191.2 ps): the
drain chain stages see the clock at about 637 ps at SS, the flops inside the
tiles at up to 831 ps. The tree is unchanged, so that cause stays open.

``make scan-shift LEVEL=shingle_gemm``, on this run's final netlist with each
tile as the signed-off tile's netlist, passed: nine chains shift their
stitched length, 167 to 5,310 stages, in 10,876 shift cycles. ``make
clock-layers LEVEL=shingle_gemm`` failed on 49 of 270 trunk nets (78.3% of
trunk wire on M6 and M7; 54 nets in the third pass). ``make slvt-share``
passed: 18.4% SLVT among the top's 44,186 cells, 17.9% over the whole block
(373,146 cells).

Next
----

- Keep the generated via names of the two levels apart (a prefix given to
  the top's, or FIFO straps of another width), then stream and trace LVS
  again.
- The IR grid change from the study: M7 and M8 at 5.4 um pitch and the M9
  straps and pads moved so that a VDD pad column stands near the west edge
  (the study's estimate, scaled to sign-off, is about 1.3% on each rail).
- The scan-enable tree without HB1xp67, found by a repair that names the
  don't-use list without leaving the read-pointer chain, and an ECO on the
  routed top for hold and slew that touches few nets, as the tile's split
  ECO does.
