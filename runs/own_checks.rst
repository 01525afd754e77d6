Own checks of the hardened levels
=================================

The sign-off command does not trace scan chains, time the two levels flat,
report clock wiring by layer, count threshold flavours or look for the grade
in each mode's SDC. Five make targets in ``scripts/checks.mk`` cover these.
Each reads the level's final database or netlist and fails when that file does
not exist, and each has a ``-fault`` target that runs it on a broken copy or
with a wrong setting and passes only when the check fails there.

=====================  ==================================================  ================================================
target                 reads                                               passes when
=====================  ==================================================  ================================================
``scan-shift``         final netlist of ``LEVEL``, ``scan_chains.txt``     every chain shifts its stitched length and parity
``clock-layers``       ``6_final.odb`` of ``LEVEL``                        no trunk net leaves its layers beyond the allowance
``flat-timing``        both levels' sign-off netlists and SPEF             setup and hold met, both skew figures 100 ps at most
``slvt-share``         ``6_final.odb`` (else ``3_place.odb``) of both      SLVT at most 32% per level and over the whole
``grade-present``      ``signoff/*.toml`` and the SDCs of their modes      every mode's SDC sources ``constraints/grade.tcl``
=====================  ==================================================  ================================================

Rules
-----

Scan shift
   The netlist is simulated in Verilator with the cells read from the kit's
   typical Liberty by Yosys and the clock gates from
   ``tests/scan_shift/icg_models.v``, because Yosys gives the ICG statetable no
   model. ``scan_en`` is held at 1, and both clocks run at 10 ns in phase. Each
   ``scan_in`` bit is driven from its own xorshift sequence, and ``scan_out``
   is sampled late in the low phase, when the lock-up latches are open. The
   measured length is the first latency at which ``scan_out`` repeats
   ``scan_in``, straight or inverted, for the rest of the run (at least 64
   cycles compared). It must equal the number of SDFH flops that the listing
   gives for the chain, and the inversion must equal that number modulo 2,
   since each SDFH stage returns QN. The DLLx1 lock-up latch adds neither a
   cycle nor an inversion. At the top, chains 0 to 7 count the top's own flops
   plus eight times chain c of the tile. The tile netlist is simulated inside
   every instance, or with ``SCAN_TILE_MODEL=chains`` each tile is replaced
   by its eight chains as strings of inverting stages of the tile's stitched
   lengths. The top takes about 20 minutes with the netlist and one minute with
   the chains.

Clock layers
   A trunk is a net of the clock tree whose loads are only buffers, inverters,
   ICG clock pins or the tile's ``clk_core`` pin. Nets that reach a register or
   macro clock pin are leaves and are not judged. The trunk layers are M5 and
   M6 in the tile and M6 and M7 at the top. Up to 1.0 um of wire on other
   layers is allowed for each pin of a trunk net, which covers the jogs of a
   via stack down to a cell pin. Vias count no length.

Flat timing
   Both netlists are linked in ``sta`` with each tile's SPEF read under its
   instance path and the top's SDC, once for each mode (func, shift) and corner
   (SS, FF), with the sign-off corner variables set for the grade. Setup and
   hold slack must not be negative. The boundary skew is measured on the four
   worst setup and hold checks into every endpoint whose path passes a tile
   pin, from register to register, as the capture clock's latency with the
   CRPR credit minus the launch clock's latency, with the grade's derates. The arrival spread is the latest minus the earliest
   rising arrival of ``clk_core`` over every register clock pin and SRAM clock
   pin of both levels, after ``unset_timing_derate``. Both must stay within
   100 ps.

SLVT share
   A cell counts when it has a signal pin, so tap, filler and decap cells stay
   out of both counts. The whole block counts each tile instance once.

Runs
----

Scan shift
~~~~~~~~~~

Run: ``make scan-shift`` and ``make scan-shift-fault`` on the tile's routed
``6_final.v``, and ``make scan-shift LEVEL=shingle_gemm`` on a netlist written
from the top's stitched clock-tree trial database
(``scratch/ctsdev/.../4_dev.odb``), with the tile netlist written from its
``4_cts.odb``.

=============  ==========  ============================  ==========================
level          chains      measured length, inversion    result
=============  ==========  ============================  ==========================
gemm_tile      0           576, straight                 equal to the listing
gemm_tile      1 to 7      575, inverted                 equal to the listing
shingle_gemm   0 to 7      5,266 to 5,276                equal to the listing
shingle_gemm   8           165, inverted                 equal to the listing
=============  ==========  ============================  ==========================

.. code-block:: text

   scan-shift: passed, gemm_tile, 8 of 8 chains shift their stitched length (575 to 576 stages)
   scan-shift: passed, shingle_gemm, 9 of 9 chains shift their stitched length (165 to 5276 stages)

The top gave the same figures with the tile netlist inside every instance
(21 minutes) and with ``SCAN_TILE_MODEL=chains`` (one minute). The top
netlist holds eight buffers named like nets (``clk_core_branch_0`` and
others), which Verilog does not allow, so the simulated copy renames them.

The fault target gives one flop in the middle of chain 0 the scan input of
its predecessor, so that the predecessor drops out of the chain. It failed at
both levels, one stage short and with the inversion turned.

.. code-block:: text

   info    fault: ingress/beat_data[45]$_DFF_P_ takes the scan input of act_buffer/buffer[1].sram/write_data_q[34]$_DFF_P_
   FAILED  chain 0: 575 cycles, inverted (stitched 576 stages, straight)
   FAILED  chain 0: 5275 cycles, inverted (stitched 5276 stages, straight)

The first bench kept its samples in an unpacked array of dynamic arrays.
Verilator dropped every write to it in the nine-chain top build, so every
chain read as one stage long, and the bench now keeps one packed word of all
chains for each cycle. The tile figures above were taken again with it.

The same targets on the tile of the second pass (commit 71bf5ef, routed base
database) passed again with 575 to 576 stages in every chain.

.. code-block:: text

   scan-shift: passed, gemm_tile, 8 of 8 chains shift their stitched length (575 to 576 stages)

Clock layers
~~~~~~~~~~~~

On the tile of the second pass (commit 71bf5ef) the check failed on 7 of the
49 trunks, which carry up to 51 um of M4. The global router's guides already
hold those segments on M4, although the clock nets are limited to M5 and M6
before global routing, and the cause is not found yet.

.. code-block:: text

   clknet_3_7__leaf_clk_core_regs                      17     0.07     4.14    51.08    36.91     8.02     55.29     17.00  FAILED
   total                                                     17.06    41.67   236.49  1500.88   894.53
   clock-layers: FAILED, gemm_tile: 7 of 49 trunk nets off M5/M6 beyond the allowance, 0 unrouted, 89.0% of trunk wire on M5/M6

The first pass is below.

Run: ``make clock-layers`` on the tile's routed ``6_final.odb``. The tree has
49 trunk nets and 272 leaf nets. On 47 trunks the wire off M5 and M6 is 0.3 to
0.8 um for each pin, which is the pin access that the allowance of 1.0 um a pin
is set above. Two trunks carry about 24 um of M4 each, and the check failed on
them.

.. code-block:: text

   net                                   pins    M2    M3     M4     M5     M6  off-layer  allowed  verdict
   clknet_1_0__leaf_bank\[0\].bank_clk     9  0.29  0.89  23.60  16.85   2.21      24.77     9.00  FAILED
   clknet_2_2__leaf_lane\[0\].lane_clk    12  0.50  1.33  24.09  45.32   7.63      25.93    12.00  FAILED
   total                                       12.67 36.30 121.96 1377.80 992.74
   clock-layers: FAILED, gemm_tile: 2 of 49 trunk nets off M5/M6 beyond the allowance, 0 unrouted, 93.3% of trunk wire on M5/M6

``make clock-layers-fault`` judges the same database against M3 and M4, and
43 of the 49 trunks failed there (``6.2% of trunk wire on M3/M4``).

SLVT share
~~~~~~~~~~

Run: ``make slvt-share`` and ``make slvt-share-fault`` on the tile's
``6_final.odb`` and the top's ``3_place.odb``.

=================  ========  ======  =======
level              cells     SLVT    share
=================  ========  ======  =======
gemm_tile          39,827    6,455   16.2%
shingle_gemm       35,257    5,710   16.2%
whole (8 tiles)    353,873   57,350  16.2%
=================  ========  ======  =======

On the tile of the second pass (routed, commit 71bf5ef) and the top's placed
database of its fenced trial, the shares read 15.6% in the tile (6,412 of
41,080), 26.6% at the top (8,130 of 30,606) and 16.5% over the whole block.

With ``SLVT_LIMIT=10`` every row failed (``slvt-share: FAILED, whole block
16.2% SLVT against a limit of 10%``).

Grade presence
~~~~~~~~~~~~~~

``make grade-present`` found the grade sourced in all four mode SDCs
(``grade-present: passed, 4 of 4 mode SDCs source constraints/grade.tcl``).
``make grade-present-fault`` copies the configurations and constraints, removes
the line from ``gemm_tile.func.sdc`` and failed on it.

.. code-block:: text

   FAILED  constraints/gemm_tile.func.sdc (signoff/gemm_tile.toml mode func) does not source constraints/grade.tcl
   grade-present: FAILED, 1 of 4 mode SDCs do not source constraints/grade.tcl

Flat timing
~~~~~~~~~~~

Sign-off's netlists and SPEF did not exist yet, and ``make flat-timing`` failed
on that in every session (``flat-timing: FAILED, none of the 4 sessions could
time the design``). The script was run instead on the tile's routed
``6_final.v`` with the flow's own ``6_final.spef``, and the top's trial netlist
with placement parasitics (``flat_timing_placed.tcl``), to show that it reads,
links and measures both levels. These figures are estimates and judge nothing.

=======  ======  =========  =========  =============  ===============
mode     corner  setup ps   hold ps    boundary skew  arrival spread
=======  ======  =========  =========  =============  ===============
func     SS      -191.8     -388.2     380.9          486.8
func     FF      250.5      -348.8     327.5          413.0
shift    SS      -172.6     -382.3     380.9          486.8
shift    FF      366.1      -348.8     327.5          413.0
=======  ======  =========  =========  =============  ===============

.. code-block:: text

   flat_timing: worst boundary skew on gen_tile[5].u_tile/drain_port/drain_data[87]$_SDFF_PN0_/QN to gen_chain[5].u_stage/chain_out[87]$_DFF_P_/D (hold)
   flat_timing: clk_core arrival 1070.476685 ps at u_act_distributor/aw_data[25]$_DFF_P_/CLK, 1557.230713 ps at u_sequencer/issue_control[5]$_SDFF_PP0_/CLK
   flat-timing: FAILED, 0 of 4 sessions passed, worst setup -191.8 ps, hold -388.2 ps, boundary skew 380.9 ps, arrival spread 486.8 ps (limit 100 ps)

Both skew figures are four to five times the limit on this pairing. The trial top
tree clocks the sequencer about 490 ps after the activation distributor, and
the drain chain stage beside tile 5 late against the tile's own registers. The
four sessions took ten minutes, run side by side.

An earlier run on the placed top, which had no clock tree, put 18 ns of
``clk_core`` arrival on the tiles' macros and showed that the launch clock of
a lock-up latch counts from the clock port. The half period of the falling
edge was first taken as 5 ns of skew. Latencies now count from the port's own
arrival.

Not run yet
-----------

``flat-timing`` on sign-off's netlists and SPEF, ``clock-layers`` on the top,
and ``scan-shift LEVEL=shingle_gemm`` on the top's final netlist. The clock
layers of the tile fail as shown above.
