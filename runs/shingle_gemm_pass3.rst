Top third pass: one-flop reset hops, a result port stage, pins a wire wide
==========================================================================

Runs: the top flow from synthesis at commit f48909d (RTL of d545245, pins of
48a05ec) against the routed third-pass tile's own views
(``SHINGLE_GEMM_TILE_VIEW=tile``), 8 threads: ``make shingle_gemm-place``,
then ``make shingle_gemm-step`` for the tree (``cts``), global route
(``do-5_1_grt``) and detailed route (``do-5_2_route do-5_3_fillcell
do-5_route do-5_route.sdc``). Slacks are at SS with the grade's derates in the
functional mode unless a corner is named.

The make chain of the top reads the RTL's dates: once the tile's RTL changed
under the run (commit b0fa462, checks only), the global-route target started
synthesis again. That run was stopped at placement, and global route ran with
``do-5_1_grt`` on the tree database, which it had not touched. The top's
RTL had not changed, so the second synthesis should give the same netlist;
sign-off's equiv check, which compares the routed netlist with it, settles
that.

Changes that the second pass called for
---------------------------------------

=====================================  =============================================
second pass (``shingle_gemm_pass2``)   change
=====================================  =============================================
−195 ps: the core reset into the       each corridor stage clears its control bits
control flops of stage-3 copy 1        with the reset it has registered, so the
through about fifty repeaters          reset from the region reaches one flop of
                                       a stage copy (``gemm_corridor_stage``,
                                       d545245)
``res_ready`` into about 170 flops     a two-entry port stage at the result port,
through a ``load_slew`` chain          whose pointer and count alone read
                                       ``res_ready`` (``gemm_result_buffer``,
                                       d545245)
270 Rect Only violations on M4, all    pins a wire wide and 0.4 um long along their
at the west pins                       layer; they were drawn twice a wire wide and
                                       across M4 (``pins.tcl``, 48a05ec)
netlist unreadable by sign-off's       the scripts' nets end in ``_y`` (8cbc8be)
Yosys
=====================================  =============================================

The bench (16 of 16 items), coverage (100% of 846 lines and 371 branches), the
mutants (28 of 30 and 20 of 20) and the four-state reset check pass on the new
RTL (``doc/testplan.rst``).

Clock tree
----------

The tree step stitched nine chains (702 to 700 top flops in chains 0 to 7, 167
in the clk_reg chain) and built the trunk as in the second pass. Hold repair
now ended after 598 buffers (6,339 in the second pass), 34.6 ps short on an
input-port path of the weight ingress; setup repair, with its margin of 50 ps,
ended at one endpoint:

.. code-block:: text

   final |   0 | 184 |  12 | 0 | 0 | +0.0% | -56.743 | -40878.4 | -56.7 | 1 | u_broadcast/gen_first\[1\].u_stage/rst_out$_DFF_P_/D
   final |   2 | 598 |   0 | +0.7% | -34.566 | -3931.735 | u_weight_ingress/word_data[53]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 598 hold buffers.

Global route
------------

With the light corridor derates of the second pass, global route converged
with no overflow in 855 s:

.. code-block:: text

   M2              994835        347542           34.93%             0 /  0 /  0
   M4             1096605        285356           26.02%             0 /  0 /  0
   Total          5622204        949116           16.88%             0 /  0 /  0

The flow's report on the global route (its own SDC, which does not take the
port budgets from the tree) gives a worst setup slack of −246.7 ps and a TNS of
−249.9 ps: one path, the reset into the ``rst_out`` flop of stage-3 copy 1.
That path runs through 42 repeaters along the south corridor, then one
BUFx12f drives 40.9 fF straight up over the height of a tile (472 ps of slew
at the far end). The worst register-to-register hold slack is −2.7 ps. 2,606
pins are over the 60 ps slew limit; the worst are such hops across a tile's
height, where no cell can stand: the scan links from one tile's
``scan_out`` to the next tile's ``scan_in`` (BUFx3 drivers, 195 ps) and the
reset above.

The clock report on the global route (``make shingle_gemm-clock-report
SHINGLE_GEMM_CLOCK_STAGE=5_1_grt``, late arrivals at SS, tile side at its pin
plus the routed tile's view latency):

.. code-block:: text

   span    flops  flop min  flop mean  flop max  tile pin  tile pin + latency
   top      3776     806.4      879.3     908.6
   0         363     815.8      821.3     827.2     617.5               812.3
   4         169     805.6      812.9     826.8     611.6               806.3
   7         106     810.3      814.9     854.3     611.1               805.9

The flop arrivals lie between 805.6 and 908.6 ps (103 ps), and the worst
setup paths across the tile edge carry −18.5 to −2.3 ps of skew.

Detailed route
--------------

From this global route, capped at 12 iterations as in the second pass:

============  ===========  ===========================
iteration     violations   second pass
============  ===========  ===========================
0             18,308       23,505
1             6,014        10,490
2             4,640        10,021
3             1,750        4,371
4             1,419        3,652
5             1,228        3,247
6             1,033        2,896
7             901          2,636
8             795          2,251
9             749          1,935
10            384          1,445
11            298          1,048
12            159          801
============  ===========  ===========================

The step wrote its database after 2 h 36 min (9,373 s; 3 h 12 min in the
second pass). The antenna check found no net or pin over its ratio. Of the
159 violations, 99 lie in the top region (x < 100 um) and 59 in the north
corridor at x = 100 to 200 and 300 to 400 um, where the stage-3 and stage-4
copies and their buses meet; none is left at the west pins.

.. code-block:: text

   Viol/Layer          M2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      6      0      2      0      0
   EOL                  4      2      0      2      0      0      0
   Metal Spacing        1     14      0      6      0     13      0
   Recheck              3      5      0      3      0      0      0
   Short               27      7      0     18      0      0      2
   eolKeepOut          15      8      0     21      0      0      0

Final report and sign-off
-------------------------

The fill and final steps ran on the routed tile's views and GDS. The flow's
final report reads a worst setup slack of −66.8 ps (TNS −93.7 ps, the reset
hop into stage-3 copy 1) and 3,315 pins over the 60 ps slew limit (149 of them
over 100 ps); in the second pass it read −194.8 ps (TNS −7.09 ns).

.. image:: img/shingle_gemm_route.png
   :width: 640

The picture shows the west end of the routed top: the top region with its
four FIFO macros, the first two tiles, and in the channel between them the
scan links and other nets that cross the tiles' height.

The sign-off run on this database is ``signoff run signoff/shingle_gemm.toml
-j 10 --out build/signoff/shingle_gemm`` from the working tree of 8d955a2,
whose pending rows then described the second pass. It took 1 h 1 min:

.. code-block:: text

   SIGNOFF OPEN shingle_gemm (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
     electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

No check failed outside a pending row. The rows now carry this run's figures.

The M4.W.3 markers were traced in the tile's GDS with KLayout: the first, at
(49.74 to 49.96, 14.26 to 14.35) um in the top, is the M4 enclosure of a
via cell ``VIA_via4_5_216_96_2_1_250_58`` (two V4 cuts, M4 0.216 by 0.096 um)
in tile 0, over the register file of bank 0. The SRAM grid of the tile
connects the register files' M4 supply pins to its M5 straps
(``add_pdn_connect -layers {M4 M5}``), and 0.096 um is four times M4's
minimum width, which the rule forbids. The tile's own run takes the register
files as black boxes and reported none there. The top's FIFO grid makes the
same connection. The remedy is a via whose M4 enclosure the rule allows, in
both grids, with the tile and the top built again from their floorplans.

=============  ===============================================================
check          result
=============  ===============================================================
passed         lock, placement, size, design, structure, grid, equiv,
               crossings, macros, parasitics, coverage, corners, bench,
               gatesim (24 of 24, on the synthesized and the final netlist),
               exceptions, constrained, sdc, power, rtl, mutants
slack          setup −66.8 ps at SS in func, ``u_core_reset/rst`` to
               ``gen_first[1]`` ``rst_out`` (3 of 13,475 endpoints, −93.7 ps
               in all); hold −12.6 ps at FF (south corridor stage into tile 2's
               ``drain_req``, 49 endpoints) and −10.5 ps at SS (``act_data`` into
               the activation distributor, 26 endpoints)
electrical     3,315 pins over the 60 ps slew limit at SS, 239 at TT, 155 at FF;
               worst 314.8 ps at SS on ``wire74597/A``, a hop across a tile
clocks         slew at TT 86.9 ps on the drain chain stage flops against 40 (55
               of 5,775 clock pins)
routing        17 of 20 rule items carry the router's violations, in the top
               region near x = 28 um and in the north corridor near x = 136 and
               362 um
ir             2.99% on VDD at weight FIFO macro 0 (x = 5 um) and 2.21% on VSS at
               the north-west corner, against 1.5%
lvs            27 shorts where detailed route left shorts (88 in the second
               pass)
drc            5 of 8 items fail on 301 of 1,504 windows: M4.W.3 (8,781
               markers inside the tiles, see below),
               M4.AUX.3 (10, M4 bends in the top region near x = 28 um, 130 in
               the second pass), M4.S.1, M4.S.2 and V4 spacing where the router
               left violations. M5.W.3 at the north pins is gone.
levels         the tile's own sign-off is OPEN, not PASS
record         ``runs/signoff.csv`` has no row for the top
=============  ===============================================================

Against the second pass, setup improves from −75.9 to −66.8 ps with 3 failing
endpoints in place of 169, hold from −32.4 to −12.6 ps, and gatesim and
structure pass. The reset hop is the one setup path left: its repeaters follow
the south corridor and then cross a tile's height in one wire, so the hop
needs a source in the north corridor's own reach, or repeaters that the ECO
stage cannot place over a tile.

Own checks
----------

``make flat-timing FLAT_OUT=build/own_checks/flat_timing/pass3`` on this run's
netlist and parasitics and the tile's own:

.. code-block:: text

   flat_timing: func SS FAILED, setup -66.8 ps, hold -34.1 ps, boundary skew -277.3 ps over 4256 checks, arrival spread 191.2 ps over 42620 pins
   flat_timing: func FF FAILED, setup 384.3 ps, hold -45.6 ps, boundary skew -176.9 ps over 4256 checks, arrival spread 153.3 ps over 42620 pins
   flat-timing: FAILED, 0 of 4 sessions passed, worst setup -66.8 ps, hold -45.6 ps, boundary skew -289.4 ps, arrival spread 191.2 ps (limit 100 ps)

Flat hold (−45.6 ps at FF) is worse than sign-off's on the tile's views
(−12.6 ps). The worst paths cross the tile edge from the south corridor
stages, whose flops see the clock at about 625 ps at SS, into flops inside
the tile at up to 885 ps: the tile's view gives a latency of about 195 ps from
its pin, where its own tree takes up to 250 ps. The flow's clock report at
global route put the corridor flops at 805 to 909 ps; that report and flat
timing disagree by about 180 ps on the corridor stages, and the cause is not
traced yet.

``make clock-layers LEVEL=shingle_gemm`` failed: 54 of 270 trunk nets carry
more than the allowance off M6 and M7 (77.3% of trunk wire on M6 and M7).
``make slvt-share`` passed: 18.8% SLVT among the top's 43,870 cells, 15.5% in
the tile, 15.9% over the whole block (373,614 cells).

``make scan-shift LEVEL=shingle_gemm`` on this run's final netlist, each tile
as its own final netlist, passed: nine chains shift their stitched length,
167 to 5,310 stages, in 10,876 shift cycles.

.. code-block:: text

   ok      chain 0: 5310 cycles, straight (stitched 5310 stages, straight)
   ok      chain 8: 167 cycles, inverted (stitched 167 stages, inverted)
   scan-shift: passed, shingle_gemm, 9 of 9 chains shift their stitched length (167 to 5310 stages)

ECO stage
---------

``make shingle_gemm-eco`` (``eco_timing.tcl``, variant eco) ran on this final
database with the flow's parasitics read for both corners, at 8 threads. Its
repair went through:

.. code-block:: text

   worst slack max -66.81
   worst slack min -63.82
   [INFO RSZ-0034] Found 1344 slew violations.
   [INFO RSZ-0038] Inserted 1483 buffers in 1342 nets.
   final |   0 |  32 |   0 | 0 | 0 | +0.0% |  51.265 | -40794.0 | 0.0 | 0 | u_broadcast/gen_first\[1\].u_stage/rst_out$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1267 hold buffers.
   [INFO FLW-0461] eco_timing: 3471 nets lose their wires

(The hold figure of its session, −63.8 ps, includes the shift paths, which it
times with ``scan_en`` free.) The new and moved cells cost 3,471 nets their
wires, and detailed route then began again from more than 18,000 violations
halfway through its first iteration, a route as long as the step's own. It
was stopped, so the eco variant has no routed database. A later ECO must touch
fewer nets: resize in place where it can, and buffer only the nets that miss.
