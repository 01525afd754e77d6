Top seventh pass: bounded scan-enable tree, split clock leaves, pins clear of the straps
=========================================================================================

Runs: the top flow at 12 threads from placement to global route
(``make shingle_gemm-step SHINGLE_GEMM_STEP=5_1_grt SHINGLE_GEMM_TILE_VIEW=tile
TILE_VARIANT=split``), then ``SHINGLE_GEMM_STEP=route`` and ``finish``, on
the views of the fifth-pass tile (``runs/gemm_tile_pass5.rst``, the same
tile database as in the sixth pass). The synthesized netlist is the sixth
pass's, and the floorplan step was run again from it before placement (its
result was not compared with the sixth pass's). The routed database is built
by the flow of commit 94e0798; commits 3b69c90 and 1f67608 held the two
tries recorded below (padding, and a hold margin of 25 ps). Slacks are at SS with the grade's derates in the functional
mode unless a corner is named.

Changes against the sixth pass, each at a cause that its record names
---------------------------------------------------------------------

==========================================  ==============================================
change                                      cause in the sixth pass
==========================================  ==============================================
scan-enable tree: a leaf's loads within     a BUFx4f drove eight scan-enable pins over
30 um (width plus height of their box),     185 um of the north corridor (227 ps at SS);
a node's within 60 um                       the builder grouped loads by count only
clock leaf nets wider than 40 um split      one BUFx24 drove 18 drain chain flops over
onto copies of their leaf buffer, fed       118 um; their clock pins read 80.5 ps at TT
from the same net (``clock_leaf_split``)    against 40
north and south pins two tracks clear of    M5 spacing between VSS straps' ends and
the ends of the M5 supply straps            ``act_data`` pins at y = 151.2 um
placement density 0.45 (was 0.60)           166 of 179 router markers in two spots at
                                            55 to 60% cell area
repair slew margin 20%                      1,626 data nets over 60 ps at SS on sign-off's
                                            parasitics, most by under a fifth
hold margin 25 ps (tried, back to 10 in     hold −14.5 ps at FF and −9.9 ps at SS on
94e0798)                                    sign-off's parasitics
12 threads (was 8)                          detailed route took 1 h 49 min at 8 threads
==========================================  ==============================================

Checked before the run, on the sixth pass's databases: the bounded tree
builder on the globally placed database leaves no BUFx4f with loads over
40 um (44 nets over 40 um remain, all BUFx12f nodes, spines and links; the
widest is the root's link, 103 um); the leaf split on the tree step's
database cut 10 nets with 10 buffers; the pin placer on the floorplan keeps
every M5 pin at least 0.30 um from a strap's end (5 pins overlapped a
strap's end in x and 8 stood within 50 nm before).

Placement
---------

Repair at the resize step inserted 2,742 and 16,350 buffers (1,989 and 11,691
in the sixth pass), and the resized database read −290.2 ps of setup on
placement parasitics with an ideal clock (−47.2 ps). The worst path is a job
queue control net strung through about 25 BUFx2 repair buffers. To tell the
two placement changes apart, the resize step was run once more on the same
globally placed database without the slew margin (variant ``noslew``):
2,058 and 11,965 buffers and −249.9 ps. The lower density therefore costs most
of the setup at placement, and the slew margin costs the extra buffers.

Clock tree, first at a hold margin of 25 ps
-------------------------------------------

The tree step's repair met setup with its 50 ps margin (210 endpoints
repaired) and placed 7,046 hold buffers for 5,571 endpoints at the 25 ps
margin (3,430 in the sixth pass at 10 ps). The leaf split cut 11 nets with
13 buffers; the scan-enable tree has 952 buffers (916).

Global route at a hold margin of 25 ps
--------------------------------------

No overflow after 4 extra iterations (9 in the sixth pass); setup −13.1 ps
(TNS −45.6 ps) and hold +18.0 ps on the global route's parasitics, and 493
pins over the slew limit by the flow's estimate (2,672). The worst setup path
is again the job queue control net's chain of repair buffers. The design has
53,491 cells (41,871) and 673,755 um of global route (623,553).

.. code-block:: text

   corridor  tile  cut x (um)  nets  tracks   use  overflow
   north        1       158.4   533     679   78%         0
   north        3       381.1   382     679   56%         0
   (sixth pass: 519 nets, 76%, and 362, 53%)

The two crowded spots of the sixth pass are still there. Cell area and signal
pins in 8 by 8 um windows, on each pass's global-route database:

====================  ==================  ==================
window centre (um)    sixth pass          seventh pass
====================  ==================  ==================
x = 135, y = 142.5    60.1%, 789 pins     61.7%, 922 pins
x = 362.5, y = 142.5  54.9%, 691 pins     54.5%, 743 pins
x = 250, y = 142.5    16.0%, 242 pins     13.3%, 208 pins
====================  ==================  ==================

The lower density did not thin them, since most of what stands there is
added after global placement. In 16 by 8 um round the first spot
(x = 121 to 137 um) stand 247 BUFx2 and 95 BUFx3 wire repeaters of the
repair, 153 hold buffers, 133 INVx4 and 127 scan flops of the first broadcast
stage; round the second (x = 357 to 373 um) 294 wire repeaters, 142 hold
buffers and 184 cells of the second stage. The stage's flops sit at the end of
their fence that faces the next stage, and the repair strings the first
repeater of each of their output nets beside them.

Tried and taken out: padding for small repeaters
------------------------------------------------

Commit 3b69c90 gave BUFx2 and BUFx3 two free sites on each side in every
legalisation (``set_placement_padding -masters``), with a hold margin of
15 ps. After the placement step the first spot's window read 48.3% (58.6%
without the padding) and the second 46.5% (48.8%), and the tree step placed
4,693 hold buffers. Global route then did not converge: it reported 68, 48,
42 and 43 congested gcells after 10, 20, 30 and 40 extra iterations, all in
the north corridor at x = 120 to 122 um and x = 373 um, and was stopped after
48 of its 60. The padded repeaters spread along the rows, so the horizontal
wiring round the spots grew where the corridor's tracks were already
short. The padding was taken out (commit 1f67608) and the route below is on
the unpadded global route above.

Detailed route at a hold margin of 25 ps, stopped
-------------------------------------------------

Detailed route of that global route, at 12 threads:

============  ===========  ===========
iteration     violations   sixth pass
============  ===========  ===========
0             31,478       19,374
1             14,499       6,242
2             12,895       4,782
3             7,051        1,212
4             5,875        836
5             5,051        716
============  ===========  ===========

Of the 5,051 after the fifth iteration, 3,624 lie in the top region at
x = 10 to 30 um (13 at the end of the sixth pass) and 1,427 in the north
corridor, 566 of them at x = 130 to 140 um and 403 at x = 360 to 370 um.
The route was stopped there. The top region of its global-route database
holds 27,470 cells against 22,190 in the sixth pass: 6,291 hold buffers
(2,963), 3,648 wire repeaters (2,288) and 2,597 load-splitting buffers
(2,055), and its 8 by 8 um windows average 49.9% cell area (43.0%). The
hold margin of 25 ps is the larger part of that, so it went back to 10 ps
(commit 94e0798), and the hold still missed on the routed database is left to
the ECO stage. The tree step and global route were run again from the same
placement.

Tried on the side: spreading after repair
-----------------------------------------

Since the crowding comes after global placement, the repaired database of
this pass (``3_4_place_resized.odb``) was placed again by a global placement
from its own positions (``global_placement -skip_initial_place -density
0.45``, not timing-driven, at 3 threads), legalised, and measured with
placement parasitics and an ideal clock, outside the flow:

=====================================  ===========  ============  ==========  ===================
database                               setup, ps    TNS, ps       slew pins   spot windows
=====================================  ===========  ============  ==========  ===================
flow's detailed placement              −289.9       −13,194       256         58.6%, 48.8%
placed again                           −362.8       −22,136       5,068       33.9%, 30.3%
placed again, then repaired again      −463.6       −26,267       258         44.1%, 39.4%
=====================================  ===========  ============  ==========  ===================

The second repair added 7,365 buffers, and new windows of 55 to 56% then
stood at x = 149 to 165 um in the second stage's fence. Spreading without
timing costs more setup than the tree step's repair recovered in this pass,
and moves the crowding rather than removing it, so it was not taken into the
flow.

Cause of the arrival spread, read on the sixth pass
---------------------------------------------------

Flat timing of the sixth pass read an arrival spread of 114.6 ps at SS, from
the result buffer's entry 0 (655.7 ps) to its entry 7 (770.3 ps). On the
sixth pass's routed database and the flow's extraction at SS (no derates),
the clock gates of the top region and their registers read, in ps:

======================================  ===========  ===============  =========
gate                                    gate CLK     registers, mean  insertion
======================================  ===========  ===============  =========
result buffer entry 0                   547.4        684.4            137.0
result buffer entries 1 to 15           604.9–613.6  744.4–766.4      137–154
result buffer port entries 0 and 1      615.7        760.9–761.2      145
result buffer output gate               614.1        767.5            153.4
result gearbox held gate                628.2        734.2            106.0
weight FIFO read gate                   622.4        724.5            102.1
======================================  ===========  ===============  =========

The tree step attaches each gate to the point of the region's tree whose
arrival matches a target drawn from the gate's own tree on placement
parasitics (entry 0: 571.1 ps for a target of 560.8 ps). On the routed
database entry 0's gate sees the clock 60 ps before the other entries, and
the gates' own trees differ by up to 52 ps. Both ends of the spread are set
there, not at the tiles or the corridors. Balancing the gated branches on the
routed database is not yet part of the flow.

Tree step and global route at a hold margin of 10 ps
----------------------------------------------------

From the same placement at commit 94e0798: the tree step placed 3,534 hold
buffers (3,430 in the sixth pass), 2,922 of them in the top region, which now
holds 24,101 cells (22,190) at a mean of 46.5% cell area in its 8 by 8 um
windows (43.0%). The leaf split cut 11 nets with 13 buffers.

Global route ended with no overflow after 4 extra iterations. On its
parasitics setup reads −7.2 ps (the job queue's chain of repair buffers again)
(TNS −20.2 ps) and hold −3.4 ps (from a drain chain stage flop), with 372 pins over the slew
limit by the flow's estimate (2,672 in the sixth pass), 48,015 cells (41,871)
and 651,142 um of wire (623,553). Corridor cuts: north 1 at 77% (526 nets),
north 3 at 55% (375). The two crowded spots stay: 60.3% and 50.4% in their
8 by 8 um windows (60.1% and 54.9% in the sixth pass), the densest windows of
the corridor at 72% (x = 129 um) and 68% (x = 361 um).

Detailed route
--------------

At 12 threads, capped at 12 iterations as before, in 1 h 48 min 33 s (the
sixth pass took 1 h 49 min 29 s at 8 threads; the CPU ran at 569%, so the
later iterations gain little from more threads):

============  ===========  ===========
iteration     violations   sixth pass
============  ===========  ===========
0             24,949       19,374
1             8,751        6,242
2             7,981        4,782
3             3,142        1,212
4             2,539        836
5             2,187        716
6             1,980        484
7             1,840        445
8             1,804        444
9             1,497        389
10            1,017        248
11            939          205
12            753          179
============  ===========  ===========

Of the 753, 338 are in the top region, 323 of them at x = 10 to 20 um and
y = 140 to 150 um, just under the north stream pins, and 415 in the north
corridor: 242 at x = 130 to 140 um and 110 at x = 360 to 370 um, the two
spots of the sixth pass. In 8 by 10 um under the pins (x = 13 to 21 um,
y = 140 to 150.5 um) the global-route database holds 596 hold buffers,
76 wire repeaters and 61 input buffers besides the weight ingress's own
cells; the sixth pass had 624 hold buffers and 65 input buffers there and no
wire repeaters, and its router cleared that spot. These are the hold buffers
of the stream ports (``wt_data`` and ``act_data``, about ten an endpoint in
the sixth pass), so the spot was already at its limit, and the slew margin's
repeaters tipped it. Routing is therefore worse than in the sixth pass
(179), and both spots in the north corridor are unchanged in cause.

Sign-off checks run on the routed top
-------------------------------------

With the time left, ``signoff`` was run on this database for five checks
only, ``signoff run signoff/shingle_gemm.toml --only
parasitics,slack,electrical,clocks,ir --out build/signoff/shingle_gemm_p7
-j 8`` (verdict SIGNOFF FAIL, since its slack check now fails setup without a
pending row; the other checks, DRC and LVS among them, were not run on this
pass):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1148 pins over; worst u_result_buffer/gen_port_entry[1].u_port_gate/gate/CLK 0.1325 ns (at most 0.06)
         fail slew/func/TT: 69 pins over;  fail slew/func/FF: 52 pins over (0.1404 ns, the same gate)
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.007534 ns, u_job_queue/queue_valid$_SDFFE_PP0P_/QN to u_job_queue/queue_unloaded[3]$_SDFF_PP0_/D; 4 of 13475 endpoints miss
         fail hold/func/FF: -0.00346 ns, u_result_buffer/read_pointer[3]$_SDFFE_PP0P_/QN to u_result_buffer/out_data[18]$_DFF_P_/D; 6 of 13468 endpoints miss
         fail hold/shift/FF: the same path
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 45.647 ps (at most 40), gen_chain[3].u_stage/chain_out[79]$_DFF_P_/CLK; 12 of 5775 pins over
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row shingle_gemm:ir: remove the row

Against the sixth pass's sign-off:

==========================  ==============================  ==============================
item                        sixth pass                      seventh pass
==========================  ==============================  ==============================
setup, SS func              +39.4 ps                        −7.5 ps (4 endpoints)
hold, FF                    −14.5 ps (46 endpoints)         −3.5 ps (6 endpoints)
hold, SS                    −9.9 ps (5)                     +19.9 ps
data slew over 60 ps, SS    4,393 pins, worst 227 ps        1,148 pins, worst 132.5 ps
clock slew at TT            80.5 ps, 70 pins                45.6 ps, 12 pins
static drop                 VDD within 1.5%, VSS 1.65%      VDD 1.08%, VSS 1.27% (8.9 mV)
==========================  ==============================  ==============================

The scan-enable tree no longer leads the slew list, and the clock leaf split
took most of the drain chain's clock pins under 40 ps. The worst data slews
are now the clock pins of the result port's two entry gates, which the tree
step's gate drivers leave on a long shared net (132.5 ps at SS, 140.4 ps at
FF). The setup miss is the job queue's control net, which the repair strings
through about 25 BUFx2. The drop on VSS fell under its 1.5% share; the grid is
unchanged, and the lower placement density, which spreads the top region's
current at the north-west corner, is the likely cause, not separately
measured. The ``ir`` row of ``signoff/pending`` is taken out.

Checks of the project on this database:

.. code-block:: text

   clock-layers: FAILED, shingle_gemm: 46 of 315 trunk nets off M6/M7 beyond the allowance, 0 unrouted, 90.8% of trunk wire on M6/M7
   slvt-share: passed, whole block 19.2% SLVT, at most 32%
   (top 19.7%; tile 19.2% on the fifth pass's routed database before its split ECO)

The trunk count grew with the tree's new buffers and the share on M6 and M7
fell from 92.9% to 90.8%; the cause has not been read on this pass.

Pictures of this database: ``runs/img/shingle_gemm_strip.png`` and
``runs/img/shingle_gemm_clock.png`` (``make shingle_gemm-images``).

Flat timing
-----------

``make -f scripts/checks.mk flat-timing`` with the seventh pass's netlist and
parasitics from the run above (``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF`` under
``build/signoff/shingle_gemm_p7``) and the fifth-pass tile's from its
sign-off run:

.. code-block:: text

   flat_timing: func FF FAILED, setup 396.3 ps, hold -3.5 ps, boundary skew 51.5 ps over 4256 checks, arrival spread 100.6 ps over 42620 pins
   flat_timing: func SS FAILED, setup -7.5 ps, hold 19.9 ps, boundary skew 66.3 ps over 4256 checks, arrival spread 128.8 ps over 42620 pins
   flat_timing: shift FF FAILED, setup 710.0 ps, hold -2.7 ps, boundary skew -109.9 ps over 4314 checks, arrival spread 96.4 ps over 42620 pins
   flat_timing: shift SS FAILED, setup 395.2 ps, hold 9.6 ps, boundary skew -181.7 ps over 4314 checks, arrival spread 103.8 ps over 42620 pins
   flat-timing: FAILED, 0 of 4 sessions passed, worst setup -7.5 ps, hold -3.5 ps, boundary skew -181.7 ps, arrival spread 128.8 ps (limit 100 ps)

The spread at SS runs from 646.9 ps (a tile 7 register) to 775.7 ps (the
result buffer's entry 6), 14 ps more than in the sixth pass; skew across the
tile edge in func is within 100 ps at both corners, as before. The script now
keeps the setup and the hold checks across the tile edge in files of their
own, and the worst one in shift reads, at SS: the scan lockup latch of tile
3 launches on the falling edge with a late clock latency of 878 ps (the
grade's 1.13 on the clock tree), the first flop of tile 4 captures with an
early latency of 637 ps (0.90), and the common trunk gives 60.6 ps of CRPR
credit, so −181.7 ps is the derates on the two tiles' separate branches
(tile 3 and tile 4 hang on different pair nodes) rather than a difference in
their nominal arrivals, which is about −70 ps. The skew measure takes the
derates and CRPR as sign-off does; whether the hierarchy's skew target
means the derated or the nominal figure is not settled here.
