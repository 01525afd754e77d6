Tile scan stitching, clock tree and routing
===========================================

Run: ``make tile-cts``, global route, ``make tile-final tile-views`` on the
three-lane RTL of commit 138b4b2, ORFS with the project's hooks, 4 threads,
from the resized database of the placement run (``3_4_place_resized.odb``).
Detailed placement ran again, because the chains are stitched at its end.

.. image:: img/gemm_tile_route.png
   :width: 400

The picture (``flow/gemm_tile/route_image.tcl``, ``openroad -gui`` with
``QT_QPA_PLATFORM=offscreen``) shows the routed tile with supply straps and
fill hidden. The
accumulator macros stand on the south edge and the activation buffers in the
north corners.

Scan chains
-----------

``flow/gemm_tile/scan_stitch.tcl`` runs after detailed placement. It splits the
4,601 scan flops into eight bands by y, from north to south, and orders each
band in a serpentine of 5.4 um columns from west to east. Chain c runs from
``scan_in[c]`` to ``scan_out[c]`` and ends in ``scan_lockup_c``, a DLLx1 on the
last flop's own clock net. The latch is open while ``clk_core`` is low, so
``scan_out`` moves half a cycle after the last flop. Each SI takes the previous
QN, and SDFH has only QN, so every stage inverts. A bit taken at ``scan_in`` on
edge 1 is held by flop k after edge k, inverted k times, and shows at
``scan_out`` from the falling edge after edge n. The placement is legalised
again with the latches (``Placement violations .``, largest move 0.5 um).

=====  ======  =========  ==========================================================  ==========================================================
chain  flops   inverting  first flop                                                  last flop
=====  ======  =========  ==========================================================  ==========================================================
0      576     no         act_buffer/buffer[0].sram/write_data_q[44]                  act_buffer/buffer[1].sram/write_data_q[42]
1      575     yes        act_buffer/buffer[0].sram/write_data_q[25]                  lane[2].datapath/s2_product[17]
2      575     yes        lane[1].datapath/s4_sign[4]                                 lane[2].datapath/s3_shift[13]
3      575     yes        lane[1].datapath/s4_sign[6]                                 lane[2].datapath/operand[77]
4      575     yes        bank[0].accumulators/adder[1].fp32_add/s1_small[10]         lane[2].datapath/s5_sum[13]
5      575     yes        bank[0].accumulators/adder[1].fp32_add/s1_small[7]          lane[2].datapath/s7_magnitude[18]
6      575     yes        bank[0].accumulators/adder[1].fp32_add/s1_large[16]         lane[2].datapath/s8_normal[22]
7      575     yes        bank[0].accumulators/set_macro[0].sram/write_data_q[46]     bank[1].accumulators/set_macro[1].sram/write_data_q[46]
=====  ======  =========  ==========================================================  ==========================================================

The register names carry Yosys suffixes (``$_DFF_P_``, ``$_SDFF_PP0_``), left
out here. ``build/flow/gemm_tile/scan_chains.txt`` holds the full order of each
chain as database names. No chain end is the first stage of a synchroniser,
because the tile has none. The script still moves such a flop away from the end.

Clock tree
----------

The tree is built from the north ``clk_core`` pin with trunks on M5 and M6
(``set_wire_rc -clock`` on both). The memory clock pins are taken off the net
before the tree is built and hung on a register leaf afterwards. The gated
branches of the lanes, banks and loader are built below their ICG cells, and
the tree builder balanced them with five delay buffers.

.. code-block:: text

   clock_layers: clock nets on M5 and M6
   macro_clock_detach: 10 memory clock pins taken off the tree
   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 1683
   [INFO CTS-0100]  Leaf buffers 91
   [INFO CTS-0102]  Path depth 3 - 4
   [INFO CTS-0036]  inserted 5 delay buffers

At the slow corner, with the grade's derates and placement parasitics, the
register clock pins see 276 to 325 ps (299 ps mean), not the 150 ps aimed at.
``flow/gemm_tile/clock_report.tcl`` gives these figures, run through the ORFS
``run`` target with ``CLOCK_REPORT_ODB`` set to the database.
The trunk is BUFx24 in LVT, three to four levels deep, and the gated branches
add the ICG and their own two or three levels.

The SDC is read again with ``clock_tree_built`` set and ``scan_en`` free
(``REPAIR_FREE_PORTS``), so the shift paths get hold repair at both corners
with a flat margin of 10 ps. That repair is most of the added area.

.. code-block:: text

   [INFO RSZ-0046] Found 2454 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5489 hold buffers.

Of the 3,830 hold buffers that keep their ``hold`` name at global route, 2,903
stand in front of SI pins. Every QN to SI link is a direct net, and at the fast
corner the flop's own clock-to-QN falls short of SI hold plus uncertainty and
margin.

Global and detailed routing
---------------------------

Global routing had no overflow (15.5% of the M2 to M6 resources), and the only
setup misses were the eight ``scan_out`` ports. The internal worst slack was
+5.9 ps at SS on placement-style estimates, so detailed routing went ahead.
It took four optimisation passes and 56 minutes at 4 threads, with a peak of
12 GB, and ended clean.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          1497942        231612           15.46%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 349 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 7654 um^2 57% utilization.

Views for the top
-----------------

``make tile-views`` writes ``gemm_tile.lef`` and one Liberty view a corner into
``build/flow/gemm_tile/views``, each in its own session, from ``6_final.odb``
with extracted parasitics and the func SDC without ``set_driving_cell``. The
supply pins are the 25 M6 straps of each rail. The clock-to-output of
``drain_data[0]`` at the smallest load shows that each view holds its own
corner.

==========  ======================================
view        drain_data[0] rise, smallest load, ps
==========  ======================================
slow        275.0
typical     200.8
fast        158.9
==========  ======================================

The views come from the base variant, before the memory clock ECO.

Faults met on the way
---------------------

The clock tree stage first stopped in the trunk-layer hook, because ORFS erases
``MAX_ROUTING_LAYER`` outside the routing stages. ``clock_layers.tcl`` now falls
back to ``CLOCK_TOP_LAYER``, which the tile sets to the same layer.

Repair then stopped with ``[ERROR EST-0104] inconsistent parasitics state``
after the memory clock pins were moved in odb. The attach script now calls
``estimate_parasitics -placement`` after the edit.

A first ``make tile-views`` depended on ``tile-final``. The func SDC had been
committed after synthesis, so ORFS started the whole flow again from synthesis
and rewrote ``1_2_yosys.v`` and ``1_synth.odb`` while sign-off was reading the
routed database. It was stopped at the floorplan. The routed results were
untouched, and equiv passed against the rewritten netlist. ``tile-views`` now
reads ``6_final.odb`` as it stands. The base variant's early results must be
rebuilt (``make tile-clean``) before the flow is run from the start again.

=====================================  ===================  =================
figure                                 before               after
=====================================  ===================  =================
clock tree stage                       MAX_ROUTING_LAYER    built
repair after the tree                  EST-0104             5,489 hold buffers
standard cell area                     6,936 um2 (51%)      7,654 um2 (57%)
router violations                      6,985 (pass 1)       0
=====================================  ===================  =================

Memory clock leaves
-------------------

Sign-off found the memory clock pins too heavy for the register leaves they
were hung on. Each of the six leaves drove its flops and one memory (two pins
on a register file) over up to 21 um of wire.

.. code-block:: text

   fail slew/func/SS: 35 pins over; worst bank[0].accumulators/set_macro[0].sram/read_q$_SDFF_PP0_/CLK 0.1217 ns (at most 0.06)
   fail slew/func/TT: 114.07 ps (at most 40), bank[0].accumulators/set_macro[0].sram/read_q$_SDFF_PP0_/CLK; 45 of 4609 pins over

``make tile-eco`` (``flow/gemm_tile/eco.tcl``) works on a copy of the routed
database in the ``eco`` variant. It gives each memory a leaf buffer of its own,
of the leaf's own master, fed from the net above the leaf it sat on, so the
memory keeps about the latency of the flops around it. It then legalises,
reroutes the touched nets incrementally and places fill again. ``macro_clock_attach.tcl``
now does the same right after the tree, which has been tried on the tree's
database but not yet in a full run.

.. code-block:: text

   eco: bank\[0\].accumulators/set_macro\[0\].sram/macro moved from clknet_leaf_4_clk_core_regs to clknet_memory_2 under clknet_3_0__leaf_clk_core_regs
   eco: 6 memory clock buffers, 12 cells placed or moved, 28 nets to reroute

The router's incremental pass still walks the whole die, at about 12 minutes a
pass, and the ECO took 45 minutes to a clean route (``Number of violations =
0`` after five passes). Its timing sign-off cleared every clock pin from the
slew list and found one new hold miss of 20 ps on a shift hop, as
``runs/gemm_tile_signoff.rst`` shows. The other checks were not run on it.

Sign-off also found ``scan_out[3]`` to ``scan_out[5]`` driven straight by their
latches (``port_buffers``). ``scan_stitch.tcl`` now puts a BUFx4 between each
latch and its port. That takes effect only on a run from placement, and the
routed database and the ECO do not have it.
