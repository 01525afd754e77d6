Trial synthesis and the lane count
==================================

Run: the first flow synthesis of ``gemm_tile`` at LANES = 4, on commit 440d558
(ORFS Yosys, hierarchy kept, LVT, RVT and SLVT at the SS corner, empty adder
map, ``-noabc``), and a Yosys count of the top with the tile as a black box.

The tile came out at 36,577 cells, about half as many again as the 24,000
estimate, and the top at 14,393.

.. code-block:: text

   gemm_lane (each of 4, own logic)            4547
   gemm_fp32_add (each of 4)                   1669
   gemm_act_buffer                             2363
   gemm_drain_port                              695
   gemm_sram_tp128x64 wrapper (each of 4)       292
   gemm_tile total                            36577

A lane with its accumulate adder costs about 7,500 cells once its decoders
and carry-save levels are counted, and the rest of the tile about 6,600.
Placement repair and the clock tree have added 8 to 24% on earlier ASAP7 blocks
of this size, so four lanes place at about 40,000 cells.

Three lanes give about 29,000 cells at synthesis and about 32,000 placed, the
nearest of the allowed counts to 24,000 that keeps four accumulator macros in
each tile. Two lanes would come nearer in cells, but a tile would then hold one
lane pair and two accumulator macros, 36 macros in all, against the four per
tile and 52 in all that the requirements fix. Five lanes need six accumulator
macros per tile.

LANES was therefore set to 3. The second lane pair of each tile holds one lane
in the low half of its words. A column now drains in eight cycles as 24 values,
six result beats, so the drain condition becomes N × KC ≥ 8 × N + Ld.

.. table:: Before and after

   =====================  ===========  ===========================
   figure                 LANES = 4    LANES = 3
   =====================  ===========  ===========================
   tile cells, synthesis  36,577       (next run)
   rows per pass          32           24
   SRAM macros            52           52
   top cells, synthesis   14,393       (next run)
   =====================  ===========  ===========================

Not checked here: the placed count at LANES = 4, which was never run.
