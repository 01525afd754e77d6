Tile third pass: scan ports and shift hold in the flow
======================================================

Run: ``make tile-final`` from an empty build directory at commit 8c42371, ORFS
with the project's hooks at 4 threads (2 h 28 min, 8,862 s), then ``make
tile-views`` and ``signoff run signoff/gemm_tile.toml -j 4 --out
build/signoff/gemm_tile``. The RTL is the tile RTL of the freeze, unchanged
since d1adce7.

.. image:: img/gemm_tile_route.png
   :width: 400

The second pass (``runs/gemm_tile_route.rst``, ``runs/gemm_tile_signoff.rst``)
left two sign-off misses, and its scripted ECO for them stopped in detailed
route with DRT-1231. This pass moves both repairs into the flow, so the ECO is
not needed.

Scan ports
----------

``scan_stitch.tcl`` put the ``scan_out`` port buffer beside the lock-up latch,
so the buffer drove up to 85 um of thin wire to the pin, and no repair step
comes back to these nets after stitching (133 ps of slew at SS against 60).
The buffer now stands at the pin and the way there gets a repeater every
20 um. The stitch step reports the repeaters:

.. code-block:: text

   scan_stitch: scan_out[0] 87 um from its lock-up latch, 4 repeaters
   scan_stitch: scan_out[1] 72 um from its lock-up latch, 3 repeaters
   scan_stitch: scan_out[4] 19 um from its lock-up latch, 0 repeaters
   scan_stitch: scan_out[7] 54 um from its lock-up latch, 2 repeaters

Shift hold
----------

The functional SDC makes the ``scan_in`` ports false paths, and the flow
repairs with that SDC, so the four hops from ``scan_in`` to the first flops of
chains 0 and 1 never got hold buffers (−44 ps at SS in shift). The tree step
(``flow/common/post_cts.tcl``) now lifts the exceptions from the ports named in
``REPAIR_TIMED_INPUTS`` (``scan_in*`` for the tile) before repair, as it
already lifted the case analysis on ``scan_en``, and the later stages keep the
SDC written after it.

Sign-off
--------

``SIGNOFF FAIL gemm_tile``, with 25 checks passed, slack failed only on the
pending row of the shift hold, which no longer matches a failure and is
removed, record failed because the recorded hold figure changed (−0.044 to
+0.012 ns), and electrical open. drc (0 violations besides the stock
markers), lvs, equiv, gatesim, ir and every other check passed.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 854 s
           fail slew/func/SS: 10 pins over; worst clkbuf_leaf_53_clk_core_regs/A 0.06727 ns (at most 0.06), clkbuf_leaf_51_clk_core_regs/A 0.06619 ns (at most 0.06)
   FAIL  slack        36 of 37 items passed, 857 s
           fail pending/hold/shift/*: nothing fails under the pending row gemm_tile:slack:hold/shift/*: remove the row
   PASS  drc          3 of 3 items passed, 2030 s
   SIGNOFF FAIL gemm_tile (not signed off): 25 passed; failed: slack, record; open: electrical

The only electrical miss left is the input slew of register-tree leaf
buffers, 67 ps at SS on ``clkbuf_leaf_53`` and 66 ps on ``clkbuf_leaf_51``
(10 pins at SS, 3 at TT, 4 at FF). Its pending row is rewritten with these
figures.

========================================  ====================  ====================
figure                                    second pass           this pass
========================================  ====================  ====================
setup, func, SS                           +25 ps                +30 ps
hold, func, FF                            +11 ps                +12 ps
hold, shift, SS                           −44 ps                +30 ps
scan_out slew, SS                         133 ps                passes
worst data or clock slew, SS              133 ps (28 pins)      67 ps (10 pins)
clock latency SS / TT / FF                253 / 183 / 149 ps    253 / 184 / 150 ps
clock skew                                63 ps                 63 ps
IR drop, VDD                              0.39%                 0.39%
placed cells                              41,080                41,218
utilisation                               57.3%                 57.3%
power                                     60.2 mW               60.1 mW
========================================  ====================  ====================

Recorded run
------------

Run: ``signoff run signoff/gemm_tile.toml --record -j 4 --out
build/signoff/gemm_tile_record`` on the same database at commit dc883b1, with
the shift hold row removed from ``signoff/pending``. It wrote the tile's 14
figures to ``runs/signoff.csv`` (hold from −0.044 to +0.012 ns, setup from
+0.025 to +0.030 ns).

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1015 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN gemm_tile (not signed off): 26 passed; open: electrical

Own checks
----------

On the routed database of this pass: ``make scan-shift LEVEL=gemm_tile``
passed (8 of 8 chains shift their stitched length, 575 to 576 stages),
``make check-floorplan`` passed (24 rules), and ``make clock-layers
LEVEL=gemm_tile`` failed with 4 of 50 trunk nets off M5 and M6 beyond the
allowance and 91.6% of trunk wire on M5 and M6 (7 of 49 in the second pass).
The four are branch nets of the tree builder (``clknet_1_1__leaf_bank[0]``,
``clknet_2_0_0_lane[1]`` and two ``clk_core_regs`` leaf-level nets) with 14 to
34 um of wire off M5 and M6, mostly on M4, against an allowance of 1 um a pin.

Clock split ECO
---------------

``make tile-eco-clock`` (``flow/gemm_tile/clock_split.tcl``, variant eco) found
four tree nets over 55 ps at SS and gave a copy of each driver the far half of
its loads:

.. code-block:: text

   [INFO FLW-0471] clock_split: clknet_3_0__leaf_clk_core_regs, worst input slew 55.3 ps, 5 of 10 loads to clk_split_0
   [INFO FLW-0471] clock_split: clknet_3_7__leaf_clk_core_regs, worst input slew 67.3 ps, 8 of 16 loads to clk_split_2

Its detailed route stopped twice on the same pin, in its second iteration
or later, each time with the pin named only in the log:

.. code-block:: text

   [ERROR DRT-1231] Pin act_buffer/buffer\[0\].sram/write_data_q\[2\]$_DFF_P_/SI does not have access point

Freeing the wires of every net within 5 um of a copy (2,811 nets) did not
clear it. The third run, after freeing those within 10 um (5,149 nets), was
still routing when this record was written, so the eco variant has no routed
database. The tile that sign-off
judges and the views for the top stay those of the base variant.

Two further ECOs for the same slew
----------------------------------

Both start from the base variant's final database and its parasitics, on the
same net ``clknet_3_7__leaf_clk_core_regs``: one BUFx24
(``clkbuf_3_7__f_clk_core_regs``) drives sixteen leaf BUFx24 whose inputs
(2.27 fF each at SS) lie up to 32 um away, over 99 um of M5 and M6 and 4 um of
other layers (clock-layer report). The far inputs see 67.3 ps at SS and 63.8
ps at FF, so the edge is set by the wire's resistance more than by the driver.

``make tile-eco-vt`` (``flow/gemm_tile/clock_vt.tcl``, variant vt) swaps the
driver of every register-tree net over 55 ps at SS for its SLVT twin, after
checking that the twin has the same footprint and pin shapes, so that no wire
changes. On the same parasitics:

.. code-block:: text

   [INFO FLW-0480] clock_vt: clkbuf_3_7__f_clk_core_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL, worst load slew at SS 67.3 -> 64.4 ps
   [INFO FLW-0480] clock_vt: clkbuf_3_2__f_clk_core_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL, worst load slew at SS 56.7 -> 54.1 ps

3 ps is not enough, so the variant was stopped before its GDS and is not used.

``make tile-eco-ndr`` (``flow/gemm_tile/clock_ndr.tcl``, variant ndr) routes
the net again with 0.12 um wires on M5 and M6 (the layers' width table allows
0.024 and then 0.12 um), moving no cell. Its detailed route did not converge:
every iteration took 15 to 18 minutes at 4 threads and ended with 66 to 69
violations, most of them metal spacing on M1 (20) and M2 (38), which the base
database does not have. It ran three iterations, once with the fillers in
place and once without, and was stopped. The variant has no routed database.

With the copy of the driver (DRT-1231), the SLVT driver and the wide wires,
three different repairs have failed, so the slew stays open at 67.3 ps with
its cause. What remains is to rebuild the tile's tree so that no level-3
buffer drives sixteen leaf buffers.

Two trees were built from the placed database to see how such a rebuild
could be judged early: with ``CTS_CLUSTER_SIZE=30`` the builder made 54 leaf
clusters and stopped its H-tree a level earlier, again at up to 15 sinks a
branch (``Stop criterion found. Max number of sinks is 15``); a run with 12 was
stopped. On the base tree, the slews that placement parasitics give at the
tree step top out at 37 ps, against the routed 67 ps, so a tree can only be
judged after routing.

Not done here
-------------

The insertion delay stays at 253 ps at SS against the plan's 150 ps. Flat
timing with the top waits for the top's routed database.
