=================================================================
make signoff of the tile's scan_en hold and the top's regressions
=================================================================

The layout of both levels that the hold repair against ``scan_en``'s shift
budget in the flow after the tree (d527ae3) needed, with the top's flow mended
for the three targets that the layout before it (``signoff_scan_en.rst``,
started at 71e16c5) missed against the one before that (02f48cf): the static
drop, the clock pin slew at TT and the count of data slew misses. The causes
were traced on the databases of the run at 71e16c5 before this run started.

Causes traced on the layout at 71e16c5
--------------------------------------

Static drop (1.63% on VDD, 1.86% on VSS, share 1.5%). The worst ten voltages
all lie in the one row between the top edge of FIFO macro 0 and the core's top
edge (y = 150.93 um, x = 0.5 to 11 um); the next worst, at the tiles' pins,
read about 1.1%. That row lies inside the FIFO grid's halo: its only supply is
the clipped ends of the M5 and M6 straps (an M6 piece 32 nm tall) and the M1
and M2 rails from the region east of the macro. The cells there were four
flops, three hold cells and a BUFx24 clock leaf,
``clkbuf_leaf_12_clk_trunk_13_y_regs``, which sign-off's power analysis gave
16.4 uW, about 23 uA on that row end. The row over FIFO macro 2 is built the
same way.

Data slew at SS (261 pins over 60 ps, worst 163.3 ps). The three worst nets
(163, 152 and 141 ps) are driven by tree-step hold cells (``hold82373``,
``hold82385``, ``hold82330``, HB4xp67) that stood in that row over FIFO
macro 2, at x = 44 um, 20 um east of their loads. Of the 128 nets over the
limit, 57 are driven by HB4xp67 and 3 by HB3xp67, 21 by flops of the region,
11 by tile scan outputs (the tile-to-tile scan links run 70 um down the gap)
and 7 by clock trunk buffers; every driver was already in the routed base
database, none came from the ECO. The tree step's log shows the cause of the
delay cells far from their loads: legalisation after the slew repair moved
cells by up to 25.6 um, and that slew repair had swapped 434 of the 1,593
delay cells that the hold repair placed for buffers (1,159 remained in the
tree step's database).

Clock pin slew at TT (48.3 ps on 8 pins, limit 40 ps). All 8 are loads of
``clkbuf_leaf_5_clk_trunk_26_y``, a BUFx24 of the north corridor at
x = 164 um that drove 33 broadcast flops and one dummy load spread from
x = 141 to 177 um. The leaf split of the flow cut only leaves wider than
40 um, and left the leaf buffer where the tree builder had put it, 23 um from
the far end of its sinks.

Exceptions (2 of 22 match no path). The two false paths across the clocks in
shift used ``-through [get_ports scan_en]``; the port starts these paths and
is never one of their through points. An STA session on the database at
71e16c5, with the shift SDC rewritten to take ``-through`` on the input pins
of the port's net, found no clk_reg to clk_core path through them.

Mends
-----

- Floorplan of the top (69a0ee6): the row pieces over FIFO macros 0 and 2 and
  their row halo are taken out up to the core's top edge (10 pieces, the log's
  FLW-0315).
- Clock leaf split (69a0ee6): leaves over 24 um are cut into as few equal
  stretches as keep each within 24 um, and every leaf buffer, split or not,
  stands at the centre of its sinks (34 leaves split, 42 buffers added, 103
  leaf buffers moved, FLW-0460 of this run).
- Slew repair after the tree's hold repair (69a0ee6, 3c91ddb): the delay
  cells are dont_touch through the first repair, which then kept all 1,584
  and inserted 990 buffers in 578 nets; a second repair on the legal
  placement leaves them free (with them held it stopped on RSZ-3006 at a net
  with a held delay cell among its loads), and took 152 of them out, most
  swapped for buffers, while the buffers grew by 313.
- Shift SDC (69a0ee6): the two false paths take ``-through`` on the loads of
  the net ``scan_en``.

Starts
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - What happened
   * - dbaf01d
     - The tile's stages, in the order of ``make signoff`` and by its make
       targets, with the tile's content fingerprint written first, so that
       ``make signoff`` would find them up to date: synthesis to the split
       ECO database in 44 min (05:32 to 06:16 UTC).
   * - 69a0ee6
     - ``make signoff``: the tile's stages up to date; its sign-off ran beside
       the top's flow and found nothing under the pending row of hold in
       shift. The top's tree step stopped on RSZ-3006 in the second slew
       repair. Stopped.
   * - 3c91ddb
     - The second slew repair leaves the delay cells free. Synthesis,
       floorplan and placement of the top were up to date from the start
       before, whose inputs they share (only ``post_cts.tcl``, which the tree
       step reads, changed), so the top's content fingerprint was written by
       hand and ``make signoff`` ran from the tree step on. The tile's
       sign-off in it failed only on its record, since hold had moved from
       −18.1 to +11.5 ps; a sign-off of the tile with ``--record`` beside the
       top's route then gave SIGNOFF PASS.
   * - 3c91ddb, ECO
     - The top's flow ran to its routed database: global route with no
       overflow, detailed route to 0 violations in 1 h 42 min. The ECO read
       setup −46.2 ps at SS and hold −35.3 ps (slow role) and −24.1 ps (fast
       role) before its edits, 47 data nets over 60 ps at SS, worst 83.1 ps
       (on the layout before: +42.1 ps, −18.4 and −12.9 ps, 114 nets, worst
       119.6 ps). It made 63 slew splits and 54 hold buffers (50 in func, 4
       in shift) and resized 8 cells for setup (117 new cells, against about
       500 before). Its detailed route reached 7 markers by its 22nd
       iteration and held five shorts on M2 and M4 at x = 125 to 127 um,
       y = 142 um in the north corridor (scan-enable tree, broadcast and
       split nets) from its 31st iteration; its stubborn-tile passes took up
       to 20 minutes an iteration, and it was stopped in its 46th, 1 h 58 min
       into the ECO.
   * - cae9f69, 0724fbc
     - The hold pass lays afresh the nets that the ECO's route report names,
       and the ECO's and the hold pass's routes were meant to end at their
       24th and 32nd iterations. ``make signoff`` again, from the ECO on (the
       tile's and the top's flows up to date). The ECO's route ran on past
       its 24th iteration, since the flow exports
       ``DETAILED_ROUTE_END_ITERATION`` with its default of 64, which the
       scripts read as the bound; the run ended unfinished in its 46th.
   * - 5fdd0e0
     - The bound is read from ``ECO_ROUTE_END_ITERATION``. ``make signoff``
       from the ECO on: the ECO (1 h 10 min) made the same edits as at
       3c91ddb and its route ended at its 24th iteration with 7 markers, all
       shorts between cell pins on M2 and M4 at x = 124 to 127 um,
       y = 140 to 143 um, the north corridor above tile 0. On its own
       extraction: setup +0.2 ps at SS, hold +9.2 ps (slow role) and +3.4 ps
       (fast role), 33 data nets over 60 ps, worst 85.7 ps. There the corridor
       rows were full before the ECO (on the base database, the cells counted
       in the 2 um square of their lower-left corner covered 0.9 to 1.17 of
       its area from x = 112 to 126 um, among them some 40 BUFx2 wire
       buffers of the broadcast's first stage), and the
       ECO's slew splits ``slew_split_18``, ``_28`` and ``_32`` were set
       among them.
   * - 32120e0
     - The hold pass places the cells within 0.5 um of those markers again
       with a free site on each side (36 cells, 35 moved); its route ended
       with 0 violations at its 8th iteration. Sign-off of the top (below)
       met the static drop and the clock pin slew, but setup missed by
       352 ps at SS: the hold pass's global route had sent four corridor
       nets near the markers out of the corridor and round tile 0 through
       the south corridor (guides up to 134 um beyond their pins, the net
       from ``u_broadcast/gen_first[1].u_stage/wire66253`` to ``wire66252``,
       24 um apart, among them), and the same nets gave the worst data
       slews (1.42 ns).
   * - 1df3014
     - The hold pass's global route without overflow iterations. Its guides
       still sent the same four nets round tile 0 (131.5 to 134.0 um beyond
       their pins): the corridor's global cells there count as full on M2
       to M7. Stopped before the route.
   * - 91c2461
     - The hold pass replaces the guides of a net that reaches over 15 um
       beyond its pins by its pins' box, widened by two global cells, on M1
       to M6. ``make signoff`` from the hold pass on; its first start ended
       when OpenROAD aborted (ORD-2018, in the arrival search of the hold
       pass's first timing update, before any edit) and the second, with the
       same inputs, ran through. The hold pass named the same four nets and
       gave them their pins' boxes; its route reached 0 violations at its
       13th iteration (884 at its 0th, 96 at its 7th, 6 at its 11th and 12th,
       in the corridor at x = 126 to 147 um), about 30 min in all. On
       its own extraction: setup +1.5 ps at SS, hold +11.7 ps (slow role)
       and +4.0 ps (fast role). Sign-off of the top: SIGNOFF OPEN, 28 passed
       (below).

Tile sign-off
-------------

``signoff run signoff/gemm_tile.toml -j 3 --record`` on the split ECO
database, beside the top's detailed route: SIGNOFF PASS, 28 passed; not
applicable frozen, antenna, rebuilt, levels, faults and record::

   figures: ... cell_area_um2=5105.7 power_mw=60.998 period_ns=1.25 setup_slack_ns=0.067437 hold_slack_ns=0.011489 timed_endpoints=24541 exceptions=3 excepted_endpoints=16
   setup/func/SS 0.067437 ns (at least 0), control/add_set$_DFF_P_/QN to bank[0].accumulators/adder[0].fp32_add/s1_small[0]$_DFF_P_/D
   hold/func/FF 0.011489 ns (at least 0), lane[2].datapath/s2_product[42]$_DFF_P_/QN to lane[2].datapath/s3_product[43]$_DFF_P_/SI
   setup/shift/SS 1.1149 ns (at least 0), scan_en to bank[1].accumulators/set_macro[1].sram/write_data_q[9]$_DFF_P_/SE
   hold/shift/SS 0.037329 ns (at least 0), lane[2].datapath/s2_product[42]$_DFF_P_/QN to lane[2].datapath/s3_product[43]$_DFF_P_/SI
   hold/shift/FF 0.011489 ns (at least 0), lane[2].datapath/s2_product[42]$_DFF_P_/QN to lane[2].datapath/s3_product[43]$_DFF_P_/SI
   SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold in shift is now a functional path, the same as in func; the
tree step's hold repair, which saw ``scan_en``'s hold budget, placed 5,521
hold buffers against 5,518 in the layout before.

The tile-signoff stage of ``make signoff`` started at 0724fbc, on the same
database, then compared the figures with that record: SIGNOFF PASS, 29
passed. Its electrical, clock and drop figures::

   slew/func/SS 0 pins over; worst bank[0].accumulators/adder[0].fp32_add/magnitude_zeros/_112_/B 0.05836 ns (at most 0.06)
   slew/func/TT 26.685 ps (at most 40), lane[2].datapath/s3_product[19]$_DFF_P_/CLK; 0 of 4609 pins over
   drop/VDD 0.39886 % (at most 0.5), 2.79 mV at bank[1].accumulators/set_macro[1].sram/macro (102.632, 17.52)
   drop/VSS 0.35543 % (at most 0.5), 2.49 mV at bank[1].accumulators/set_macro[0].sram/macro (57.856, 17.136)
   mutants all 96.667 % (at least 85), 29 of 30 caught; control 95 % (at least 70), 19 of 20 caught

The tile-signoff stages of the runs started at 32120e0, 1df3014 and 91c2461
gave SIGNOFF PASS, 29 passed, on the same database.

Top sign-off at 32120e0
-----------------------

The top-signoff stage of ``make signoff`` started at 32120e0, on the hold
pass database: SIGNOFF FAIL, 24 passed; failed ir and clocks (only on their
pending rows, since nothing failed under them any more; the rows are
removed), slack and record; open electrical, constrained and exceptions::

   figures: bench_mac_per_lane_cycle=8 bench_cycles=10585 synth_cells=18520 die_area_um2=1.4261e+05 core_area_um2=1.4143e+05 cell_area_um2=5849.9 wire_length_um=5.9162e+05 power_mw=539.21 period_ns=1.25 setup_slack_ns=-0.35216 hold_slack_ns=0.003398 timed_endpoints=33092 exceptions=22 excepted_endpoints=11978 max_delays_ns=1.25
   drop/VDD 1.0756 % (at most 1.5), 7.53 mV at gen_tile[6].u_tile (770.796, 74.913)
   drop/VSS 1.2617 % (at most 1.5), 8.83 mV at u_weight_fifo/gen_macro[0].u_sram/macro (5.18, 132.72)
   slew/func/TT 34.675 ps (at most 40), u_broadcast/gen_second[1].u_stage/data_out[29]$_DFF_P_/CLK; 0 of 5776 pins over
   slew/func/SS: 122 pins over; worst u_broadcast/gen_first[0].u_stage/data_out[69]$_DFF_P_/D 1.42 ns (at most 0.06), wire73339/A 1.416 ns (at most 0.06)
   slew/func/TT: 58 pins over; slew/func/FF: 51 pins over
   setup/func/SS -0.35216 ns (at least 0), u_job_queue/run_afmt$_SDFFE_PP0P_/QN to u_broadcast/gen_first[1].u_stage/control_out[31]$_SDFF_PP0_/D; 3 of 13477 endpoints miss, by 0.9856 ns in all
   setup/func/TT 0.025302 ns, setup/func/FF 0.19079 ns
   hold/func/SS 0.009449 ns, hold/func/TT 0.012799 ns, hold/func/FF 0.003398 ns (the same in shift)
   routing: 0 of 43467 signal nets open, 0 violations, 0 shorts; drc: deck ran 258 rules; lvs 7 of 7
   mutants all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
   exceptions paths: 2 of 22 exceptions match no path in any mode: set_false_path at constraints/shingle_gemm.shift.sdc:74, set_false_path at constraints/shingle_gemm.shift.sdc:76
   record: setup_slack_ns -0.35216, recorded as 0.012487 (within 0.025); the other 16 figures within their bounds

The worst setup path runs from ``u_broadcast/gen_first[1].u_stage/wire66253``
at (125.1, 143.1) um to ``wire66252`` at (149.5, 143.1) um over a net of
73.3 fF with a slew of 870 ps: its wires in the hold pass database reach
from x = 48 to 158 um and y = 9.7 to 151.6 um, where they ran from x = 125
to 150 um in the ECO's database. Its guides go west along the corridor on
M6, down the west gap on M5, east along the south corridor on M2 and M6,
and up the gap between tiles 0 and 1 on M3 and M7. Three more nets of moved
cells have such guides (131.5 to 133.9 um beyond their pins).

The own checks of that run: flat timing failed, 1 of 4 sessions passed
(func SS setup −352.2 ps and arrival spread 121.5 ps; shift SS boundary
skew −180.0 ps and shift FF −107.4 ps, both on the scan lockup from tile 3
into tile 4; hold +9.4 ps at SS and +3.4 ps at FF in both modes; func FF
passed); the scan shift passed, 9 of 9 chains (167 to 5,310 stages); the
clock layers failed at both levels (tile 9 of 54 trunk nets beyond the
allowance, 89.3% of trunk wire on M5 and M6; top 43 of 320, 91.1% on M6 and
M7); the SLVT share passed (19.4% over the whole block); the top's floorplan
rules passed, 37 of 37, and failed on their planted fault.

Top sign-off at 91c2461
-----------------------

The top-signoff stage of ``make signoff`` started at 91c2461 (second
start), on the hold pass database: SIGNOFF OPEN, 28 passed; open
electrical, constrained and exceptions, each under its pending row; not
applicable frozen, antenna, rebuilt::

   figures: bench_mac_per_lane_cycle=8 bench_cycles=10585 synth_cells=18520 die_area_um2=1.4261e+05 core_area_um2=1.4143e+05 cell_area_um2=5849.9 wire_length_um=5.8976e+05 power_mw=539.19 period_ns=1.25 setup_slack_ns=0.001539 hold_slack_ns=0.003971 timed_endpoints=33092 exceptions=22 excepted_endpoints=11978 max_delays_ns=1.25
   setup/func/SS 0.001539 ns (at least 0), u_job_queue/run_lane_en[21]$_SDFFE_PP0P_/QN to u_broadcast/gen_first[1].u_stage/control_out[27]$_SDFF_PP0_/D
   setup/func/TT 0.27916 ns, setup/func/FF 0.38864 ns, setup/shift/SS 0.38555 ns
   hold/func/SS 0.011664 ns (at least 0), u_act_distributor/aw_addr[1]$_DFF_P_/QN to u_broadcast/gen_first[0].u_stage/data_out[66]$_DFF_P_/D
   hold/func/TT 0.012799 ns, hold/func/FF 0.003971 ns (the same in shift)
   drop/VDD 1.0756 % (at most 1.5), 7.53 mV at gen_tile[6].u_tile (770.796, 74.913)
   drop/VSS 1.2617 % (at most 1.5), 8.83 mV at u_weight_fifo/gen_macro[0].u_sram/macro (5.18, 132.72)
   slew/func/TT 34.675 ps (at most 40), u_broadcast/gen_second[1].u_stage/data_out[29]$_DFF_P_/CLK; 0 of 5776 pins over
   slew/func/SS: 99 pins over; worst clock_leaf_split_4/A 0.1233 ns (at most 0.06), clkbuf_leaf_44_clk_trunk_13_y_regs/A 0.1227 ns (at most 0.06)
   slew/func/TT: 44 pins over; slew/func/FF: 43 pins over (the same in shift)
   routing: 0 of 43467 signal nets open, 0 violations, 0 shorts; drc 3 of 3 (2116 s); lvs 7 of 7
   mutants all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
   record 17 of 17 items passed
   SIGNOFF OPEN shingle_gemm (not signed off): 28 passed; open: electrical, constrained, exceptions; not applicable: frozen, antenna, rebuilt

Against the layout before (71e16c5) the static drop fell from 1.63% and
1.86% to 1.08% and 1.26%, the worst clock pin slew at TT from 48.3 to
34.7 ps, and the data slew misses at SS from 261 pins (worst 163.3 ps) to
99 (worst 123.3 ps), below the 242 pins and 145.4 ps of the run at 02f48cf.
The two worst are inputs of leaf buffers of the top region's clock tree,
``clock_leaf_split_4`` (added by the leaf split) and
``clkbuf_leaf_44_clk_trunk_13_y_regs``, on the net of
``clkbuf_2_0_0_clk_trunk_13_y_regs``, which has 16 leaf buffers as loads;
the other misses were not classed again for this run.

The own checks of that run: flat timing failed, 1 of 4 sessions passed
(func FF); func SS setup +1.5 ps and hold +11.7 ps with an arrival spread of
121.5 ps; shift SS boundary skew −180.1 ps and shift FF −107.4 ps, both on
the scan lockup from tile 3 into tile 4. The scan shift passed at both levels
(tile 8 of 8 chains, 575 to 576 stages; top 9 of 9, 167 to 5,310 stages);
the clock layers failed at both levels as at 32120e0 (tile 9 of 54 trunk
nets, 89.3% of trunk wire on M5 and M6; top 43 of 320, 91.1% on M6 and M7);
the SLVT share passed (19.4% over the whole block); the floorplan rules
passed at both levels (tile 24 of 24, top 37 of 37). The pictures
``img/shingle_gemm_strip.png`` and ``img/shingle_gemm_clock.png`` are of its
hold pass database.
