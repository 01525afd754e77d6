Tile fourth pass: split tree branches, odd-width supply vias, frozen pins
=========================================================================

Run: ``make tile-final`` from synthesis at commit f57e560 (the tree step again
from e03f727), ORFS with the project's hooks at 4 threads (1 h 52 min of step
time, detailed route 1 h 12 min), then the ECO ``make tile-eco-split``, ``make
tile-views TILE_VARIANT=split`` and ``signoff run signoff/gemm_tile.toml -j 4
--record`` on the split variant. The RTL is that of the freeze at b0fa462;
its synthesized netlist differs from the third pass's in the mapping of a few
gates.

.. image:: img/gemm_tile_route.png
   :width: 400

Changes
-------

========================================  ==========================================
third pass (``gemm_tile_pass3``)          change
========================================  ==========================================
67.3 ps at the register tree's leaf       a tree buffer that drives more than eight
inputs: one BUFx24 drove sixteen leaf     buffers gets a copy beside it with half
buffers over 99 um of M5 and M6           its loads, split across the longer side of
                                          their spread (``clock_fanout.tcl``, in the
                                          tree step after the memories' leaves)
0.096 um M4 on the register files'        one row of V4 cuts, and each via's M4 is
supply vias (M4.W.3 at the top)           cut to 0.072 um after pdngen
                                          (``flow/common/via_enclosure.tcl``)
scan-enable repair ran before the         the tile's scan-enable hook names the
flow named its don't-use cells            list (``SCAN_ENABLE_DONT_USE``)
pins placed by I/O placement, which       the pins of the third pass
follows global placement                  (``pin_map.tcl``, written there by the
                                          flow), since the top is laid out on them
BUFx4 at each ``scan_out`` pin            BUFx12f, for the link to the next tile
                                          across the 4 um gap
========================================  ==========================================

The split rule treats every gated tree as well. It split eight nets:

.. code-block:: text

   [INFO FLW-0482] clock_fanout: clknet_3_7__leaf_clk_core_regs drove 17 buffers, 9 of them to clkbuf_split_3 (split across x)
   [INFO FLW-0482] clock_fanout: clknet_2_0_0_lane\[1\].lane_clk drove 19 buffers, 10 of them to clkbuf_split_5 (split across y)
   [INFO FLW-0483] clock_fanout: 8 tree nets over 8 buffers split

The tree step's first attempt stopped in repair with ``EST-0104``
(inconsistent parasitics state), since the new nets had no placement
parasitics. The script now estimates them before the repair (e03f727). Hold
repair then placed 6,443 buffers (6,525 in the third pass).

Route and final report
----------------------

Global route had no overflow, and detailed route reached no violation after
five iterations (8,246, 1,003, 674, 13, 1, 0). The tile's abstract is the same
as the third pass's: ``diff`` of the two LEF views is empty.

The flow's final report reads a worst setup slack of +48.5 ps (+30.4 in the
third pass) and 57% utilization. None of the register tree's leaf inputs is
over the slew limit any more. One data net is:

.. code-block:: text

   bank[0].accumulators/adder[0].fp32_add/_2140_/A   60.00   68.76   -8.76 (VIOLATED)
   bank[0].accumulators/adder[0].fp32_add/_2096_/Y   60.00   67.99   -7.99 (VIOLATED)

``_2096_`` is an AO221x2, the largest of its kind, that drives twelve gates
within 5 um, one of them a BUFx5.

ECOs for the data net
---------------------

``make tile-eco-slew`` (``eco_slew.tcl``, variant eco) ran the flow's slew
repair on the routed tile with its extracted parasitics for both corners. It
resized 2 cells and added 9 buffers on 6 nets, and 13 nets lost their wires.
Detailed route went back to no violation in four iterations (103, 56, 56,
0), but
the final report then read 79.8 ps on the repair's own new buffers in bank 1
(``wire25857/A``) and +26.9 ps of setup. It is not adopted.

``make tile-eco-split`` (``eco_split.tcl``, variant split) works like the
earlier clock-split ECO, on signal nets: with the routed parasitics of both
corners it finds every signal net with a load over 60 ps at SS, puts a
BUFx4f at the centre of the far half of its loads and gives that half to it.
Only the changed nets and the buffer's legalisation are touched. It found one
net:

.. code-block:: text

   [INFO FLW-0492] signal_split: bank\[0\].accumulators/adder\[0\].fp32_add/_1408_, worst input slew 68.8 ps, 6 of 12 loads to signal_split_0

Detailed route went back to no violation in three iterations (57, 54, 0). The
final report then had no pin over the slew limit and +43.1 ps of setup, so the
split variant is the tile that is judged (``variant`` in
``signoff/gemm_tile.toml``) and whose views and GDS the top takes. Its abstract
is again identical to the third pass's.

Sign-off
--------

The base variant was judged first (``signoff run signoff/gemm_tile.toml -j 4
--record``): SIGNOFF OPEN, 26 checks passed, electrical open on the 13 pins of
the data net above (68.76 ps at SS), which was then a pending row. The split
variant, with that row removed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 440 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  drc          3 of 3 items passed, 1817 s
   SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run took 31 min and renewed the tile's rows in ``runs/signoff.csv``.

============================  ==================  ==================
figure                        third pass          fourth pass (split)
============================  ==================  ==================
setup at SS, func             +30.4 ps            +43.1 ps
hold at FF                    +12.1 ps            +11.8 ps
worst data slew at SS         67.3 ps (tree)      59.2 ps
clock slew at TT              passed (40 ps)      20.4 ps
IR drop VDD / VSS             0.39%               0.40% / 0.36%
cell area                     5,184 um2           5,182 um2
power                         60.1 mW             60.2 mW
============================  ==================  ==================

The worst data slew, 59.2 ps at ``bank[1]`` adder 0 ``_2272_/B``, leaves
0.8 ps to the limit. The tile's own DRC takes the register files as black
boxes, so the new supply vias over them are judged only in the top's run.

Own checks
----------

``make scan-shift LEVEL=gemm_tile`` on the split netlist passed: 8 of 8
chains shift their stitched length (575 to 576 stages). ``make clock-layers
LEVEL=gemm_tile`` on the split database failed on 9 of 58 trunk nets (87.4%
of trunk wire on M5 and M6), against 4 of 50 in the third pass; the split
copies add trunk nets. ``make slvt-share`` passed, 17.9% SLVT in the tile.
