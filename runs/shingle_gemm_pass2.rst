Top second pass: clock tree at both corners, routing
====================================================

Runs: the top flow from an empty build directory at 8 threads, synthesis to
placement at commit 8c42371 on stand-in tile views written from the third-pass
tile's placement, the clock tree and routing at commits 5696f9d to 93594df on
views written from that tile's clock-tree database
(``make shingle_gemm-views SHINGLE_GEMM_TILE_VIEW=cts``, then ``make
shingle_gemm-step``). The tile's abstract has the same pins and covers M1 to
M6 whole at every stage, so the placed stand-in and the routed tile give the
same LEF. Slacks are at SS with the grade's derates in the functional mode
unless a corner is named.

Clock tree
----------

The first tree of this pass stopped in its own repair:

.. code-block:: text

   [INFO RSZ-0046] Found 3710 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8345 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A database saved after the tree was attached (now kept as
``4_1_cts_attached.odb``) showed two causes.

* The top region's tap hung at the root behind 24 BUFx2 cells, sized so that
  its flops matched the pair nodes at SS. The trunk to a pair node is mostly
  wire (about 55 ps a stage at both corners), the chain only cells, so at FF
  the chain took 275 ps where the trunk took 690, and the region's flops ran
  about 400 ps ahead of the corridors (hold −321 ps from the weight FIFO into
  stage-3 copy 0). ``clock_trunk.tcl`` now ends the region tap on a line of
  twelve BUFx16f that folds up and down the region over 921 um of wire, as much
  wire and as many buffers as the trunk to a pair node, so the two follow each
  other at every corner. After it, each of the nine taps needed four or five
  balancing buffers, where the region tap alone had needed 24.
* The seventeen clock gates of the result buffer were moved up the tree onto
  a net whose driver stands 65 um away. Sharing that wire, their clock pins saw
  340 ps of slew at SS (184 ps from the driver's output to the gate's), and their
  registers ran about 100 ps behind the rest of the region. The gates are now
  ICGx4, they are moved after the taps are balanced and measured again until
  none moves, and a group of gates that lies together but far from its net's
  driver gets a driver of its own (``clk_gate_driver_0``, seventeen gates).
  In a trial on the attached database the slew at their clock pins fell to 36 ps
  and the registers came within 40 ps of the region's.

.. code-block:: text

   [INFO FLW-0442] clock_trunk: region delay line of 921 um and 12 buffers against 921 um of trunk to a pair node
   [INFO FLW-0433] clock_balance: round 1, clk_trunk_13 780.7 ps against 787.6, 0 buffers
   [INFO FLW-0434] clock_attach: pass 1 moved 0 clock gates
   [INFO FLW-0435] clock_attach: clk_gate_driver_0 drives 17 gates on clk_trunk_13_regs, 64 um from its driver

Each tile clock pin now has a BUFx12f of its own beside it on the pair node
(``clk_tile_pin_0`` to ``_7``), for the 90 ps pin slew of the last run.

Hold repair after the tree then ended at its margin with 6,339 buffers. Setup
repair, with a margin of 50 ps, ended at −140 ps on 34 endpoints:

.. code-block:: text

   [INFO RSZ-0032] Inserted 6339 hold buffers.
   final |  0 | 604 | 65 | 2 | 3 | +0.0% | -139.680 | -40938.2 | -4209.7 | 34 | u_broadcast/gen_first\[1\].u_stage/control_out\[22\]$_SDFF_PP0_/D

Two groups of paths are left. The core reset leaves ``u_core_reset`` in the
top region and reaches the control flops of stage-3 copy 1 through a string of
about fifty BUFx6f and BUFx12f repeaters (1.1 ns at SS). ``res_ready``, with
440 ps of input delay, fans out to about 170 flops of the job queue, result
buffer, sequencer and drain through hold buffers and a chain of twenty
``load_slew`` buffers. The first tree, repaired with a margin of 100 ps, had
ended setup repair at −108 ps with 348 endpoints short.

Global route
------------

With the lower layers derated further (M2 0.30, M3 0.20, M4 0.15, M5 0.10,
and 0.45 to 0.15 in a run beside it) global route did not converge in its 30
extra iterations:

.. code-block:: text

   M2              788694        300842           38.14%             3 /  1 / 550
   M6              773008        141271           18.28%             4 /  0 / 510
   Total          5159637        970672           18.81%            11 /  8 / 1561
   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report puts the overflow in the north corridor over T0 and T1
(x = 100 to 200 um) and near x = 350 to 400 um, where the stage-3 copies and
their buses meet. With the derates of the last run (M2 to M7 0.10, M4 and M6
none) it converged in 12 extra iterations with no overflow (877 s):

.. code-block:: text

   M2              996829        337936           33.90%             0 /  0 /  0
   M4             1096605        290026           26.45%             0 /  0 /  0
   M6              773008         99484           12.87%             0 /  0 /  0
   Total          5624198        929641           16.53%             0 /  0 /  0

On this global route the worst setup slack is −186.8 ps (the reset into stage-3
copy 1, TNS −8.97 ns), the worst hold −30.3 ps (into stage-3 copy 0), and
repeaters on the reset and ``res_ready`` strings reach 195 ps of slew. The
clock report (``clock_report.tcl`` on ``5_1_grt``, late arrivals at SS, tile
side at its pin plus the 195 ps of its clock-tree view):

.. code-block:: text

   span    flops  flop min  flop mean  flop max  tile pin  tile pin + latency
   top      3515     829.1      861.1     881.2
   0         363     813.5      846.5     861.0     652.8               847.6
   3         286     799.3      837.4     861.9     645.2               839.9
   7         105     811.4      818.1     843.8     640.8               835.5

The flop arrivals of the top lie between 798 and 881 ps (83 ps, 122 in the
last run), and the worst setup paths across the tile edge have between −40
and +25 ps of skew.

Detailed route
--------------

Detailed route runs from this global route at 8 threads, capped at 12
iterations (``DETAILED_ROUTE_END_ITERATION``, which lets iterations 0 to 12
run). Its first iteration took about 20 minutes and the later ones 8 to 20:

============  ===========
iteration     violations
============  ===========
0             23,505
1             10,490
2             10,021
3             4,371
4             3,652
5             3,247
6             2,896
7             2,636
8             2,251
9             1,935
10            1,445
11            1,048
============  ===========

The last run fell to 1,180 in ten iterations from 19,496, so this database
routes worse. Its tree step added 6,339 hold buffers, most of them in the top
region; the last run's count was not recorded, so the cause is not settled.

The thirteenth iteration ended at 801 violations, the antenna check found no
net or pin over its ratio, so no second route ran, and the step wrote its
database after 3 h 12 min (11,525 s). The fill and final steps then ran on the
routed tile's views (``SHINGLE_GEMM_TILE_VIEW=tile``).

=========================  =====  =============================================
violation, layer           count  where
=========================  =====  =============================================
Rect Only, M4              270    all at x < 100 um, 225 between the
                                  corridors and 45 in the south strip
Short, M2                  108    north corridor at x = 100 to 200 um (38) and
                                  300 to 400 um (51), top region (19)
EOL keep-out, M4, M2, M3   183
Short, M4 and M3           68
other                      172
=========================  =====  =============================================

Of all 801, 307 lie at x < 100 um between the corridors (the top region and the gap west of T0), 447 in the north
corridor at x = 100 to 200 and 300 to 400 um, and 45 in the south strip
at x < 100 um.

The final report of the flow reads a setup WNS of −194.8 ps (TNS −7.09 ns) and
3,010 pins over the slew limit, since repair after global route is off and the
ECO stage did not run.

.. image:: img/shingle_gemm_route.png
   :width: 640

The picture shows the west end of the routed top: the top region with its four
FIFO macros and the folded clock line, and the first two tiles.

Own checks on the routed database
---------------------------------

``make clock-layers LEVEL=shingle_gemm`` failed: 38 of 193 trunk nets carry
more than the allowance off M6 and M7 (78.6% of trunk wire on M6 and M7). Among
them are trunk nets of the corridor trunk (``clk_trunk_16``, 84 um on M4) and
tile pin buffers (``clk_tile_pin_0``, 7 um on M5). ``make slvt-share`` passed:
18.0% SLVT in the top's 43,882 cells, 15.5% in the tile and 15.8% over the
whole block (373,626 cells).

Netlist names
-------------

A first sign-off run on the routed top, limited to
``--only routing,structure,macros,grid,placement,size`` (``--out
build/signoff/shingle_gemm_partial``), could not read the final netlist:

.. code-block:: text

   OPEN  structure    0 of 1 items passed, 14 s
           error run: yosys exited with 1: .../layout/final.v:130822: ERROR: Failed to detect width for identifier \memory_fanout_0!
   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 52 s
   FAIL  grid         7 of 8 items passed, 104 s
           fail pending/*: nothing fails under the pending row shingle_gemm:grid: remove the row
   FAIL  macros       11 of 12 items passed, 110 s
           fail pending/*: nothing fails under the pending row shingle_gemm:macros: remove the row
   OPEN  routing      3 of 27 items passed, 515 s
           fail rules/Lef58EolKeepOut/M2: 75 in .../routing/violations.txt: inst:u_broadcast/gen_second[0].u_stage/data_out[102]$_DFF_P_ and tile_bc_data[13] at 139.970 144.018 um, ...

So the grid and the macros pass on the routed top (their rows are removed
from ``signoff/pending``), and the routing check finds the router's
violations, at the stage-3 and stage-4 copies in the north corridor (y = 141
to 145 um) and in the top region, under the routing row.

The top's own scripts gave each new buffer and the net it drives the same
name (``memory_fanout_*`` in ``pre_resize.tcl``, ``clk_trunk_*``,
``clk_delay_*``, ``clk_tile_pin_*`` and ``clk_gate_driver_*`` in the clock
scripts), and in the written Verilog a cell and a wire then share one name in
the module. Those nets now end in ``_y``, as does the tile ECO's
``clk_split_*``; the top must be rebuilt from placement for the change to
reach its netlist. Every check of sign-off that reads the layout netlist
(structure, equiv, lvs, gatesim and the rest) is blocked on this database
until then.

Sign-off run on the renamed database
------------------------------------

``make shingle_gemm-rename`` (``flow/shingle_gemm/rename_nets.tcl``, commit
f48909d) gives each net that shares its name with a cell the suffix ``_y`` on
the final database, as variant ``named``, and copies the GDS beside it:

.. code-block:: text

   [INFO FLW-0470] rename_nets: 150 nets renamed

The full run, ``signoff run signoff/shingle_gemm.toml -j 4 -D
results=build/flow/shingle_gemm/results/asap7/shingle_gemm/named --out
build/signoff/shingle_gemm``, ran from a checkout of 4c9b708 whose pending
rows for checks not yet run were taken out, so that each check could fail on
its own. That checkout could not reach the locked limits, so the lock check
was not applicable in this run. It took 2 h 20 min (8,385 s, most of it in
drc):

.. code-block:: text

   SIGNOFF FAIL shingle_gemm (not signed off): 18 passed; failed: gatesim, structure, ir, drc, lvs, slack;
     open: routing, clocks, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Passed: placement, size, design, grid, equiv, crossings, macros, parasitics,
corners, bench, coverage, power, constrained, exceptions, sdc, rtl, mutants
and goals. The misses, with what was done about each:

=============  ===============================================================
check          result on this database
=============  ===============================================================
structure      7 constant outputs (``reg_rdata[31:25]``) and 8 unread inputs
               (``reg_wdata[31:24]``) not listed. No register has bits there,
               so both are now listed under ``[[allow]]`` with that reason;
               ``--only structure`` again (``--out
               build/signoff/named_structure``) passes.
gatesim        0 of 24 runs. Every run stopped at the first edge on the check
               in ``act_buffer`` of tile 1: from random flops the tile's
               registered reset is still random there. The tile's checks now
               wait for eight edges of reset (commit b0fa462), and
               ``--only gatesim`` again (``--out build/signoff/named_gatesim``)
               passes 24 of 24.
slack          setup −75.9 ps at SS in func (``u_core_reset/rst`` to
               ``gen_first[1]`` control flops, 169 of 12,943 endpoints), hold
               −32.4 ps at FF (weight FIFO to stage-3 copy 0 data, 135
               endpoints), −29.5 ps at SS in shift.
electrical     3,017 pins over the 60 ps slew limit at SS (worst 218 ps on the
               reset string's repeaters), 211 at TT, 110 at FF.
clocks         slew at TT 82.2 ps on ``gen_chain[0]`` flops against 40, 76 of
               5,510 clock pins over.
lvs            88 shorts, where the router left shorts.
routing        24 of 27 rule items carry the router's violations.
ir             3.00% on VDD (21 mV at weight FIFO macro 0, x = 5 µm) and 2.11%
               on VSS (at the north-west corner) against 1.5%.
drc            8 of 11 rules fail on the 301 of 1,504 windows drawn:
               M4.W.3 (8,612 markers, M4 shapes whose height is an even
               multiple of the minimum width, spread over the whole die; not
               traced), M5.W.3 (462, the north pins, drawn 0.048 µm wide),
               M4.AUX.3 (130, M4 bends at the west pins and in the top
               region), and M4, M5, V4 and V5 spacing where the router left
               violations.
levels         the tile's sign-off is OPEN, not PASS.
=============  ===============================================================

Flat timing
-----------

``make flat-timing FLAT_OUT=build/own_checks/flat_timing/named`` read this
run's netlist and parasitics with the tile's from its own sign-off run
(third pass), one session for each mode and corner:

.. code-block:: text

   flat_timing: func SS FAILED, setup -126.0 ps, hold -29.5 ps, boundary skew -303.1 ps over 4256 checks, arrival spread 215.0 ps over 42355 pins
   flat_timing: func FF FAILED, setup 274.7 ps, hold -45.8 ps, boundary skew -195.0 ps over 4256 checks, arrival spread 174.5 ps over 42355 pins
   flat-timing: FAILED, 0 of 4 sessions passed, worst setup -126.0 ps, hold -45.8 ps, boundary skew -320.7 ps, arrival spread 215.0 ps (limit 100 ps)

The drain chain stages see the clock at 634 ps at SS and the flops inside the
tiles at up to 849 ps, so the paths from a tile's drain port into its chain
stage carry up to 321 ps of skew. The second pass balanced the tile pins
against views written from the tile's clock-tree database; why the chain
stages' branch runs early was not traced on this database. The third pass
balances against the routed tile's views.

Not done
--------

The ECO stage (``eco_timing.tcl``) has not run on this database. No scan-shift
run was made on its netlist: its chain list was overwritten when the third
pass stitched its chains.
