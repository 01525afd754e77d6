Clock trunks off their layers: cause and guide rewrite
======================================================

The clock trunks run on M6 and M7 at the top and on M5 and M6 in the tile.
``flow/common/clock_layers.tcl`` sets this range with ``set_routing_layers
-clock`` before global route, and ``make clock-layers`` judges the routed
trunks. In the fourth pass 49 of the 270 top trunk nets and 9 of the 58 tile
trunk nets carried more wire on other layers than the allowance of 1 um a pin.
This record traces that wire to its source on copies of the fourth-pass
databases (top ``pass4_base``, tile ``base``) and measures a guide rewrite
that puts the trunks back on their layers. OpenROAD 26Q2 ran at 3 threads at
commit 841ec20, on copies and scratch scripts kept in ``/var/cache/clklayers``
outside the repository.

The tile's report was made on the split variant. Its wire figures below come
from ``base/6_final.odb``, which fails on the same nine nets.

Stored layer range
------------------

The floorplan's ``fastroute.tcl`` sets the clock range to M4-M7, but it does
not survive to global route. Each database holds the range last set:

======================  ==============  ==============
database                signal range    clock range
======================  ==============  ==============
top ``4_cts.odb``       M2-M7           M6-M7
top ``5_1_grt.odb``     M2-M7           M6-M7
tile ``4_cts.odb``      M2-M6           M5-M6
tile ``5_1_grt.odb``    M2-M6           M5-M6
======================  ==============  ==============

Guides against wire
-------------------

For every failing trunk net, the guide boxes of ``5_1_grt.odb`` were summed by
layer (the run of each box along the layer's direction, less one gcell of
0.57 um) and set against the wire of ``6_final.odb``. A net is put down to
global route when its guides carry more than 1 um outside the range.

=========  =======  ==============  =============  ===============
level      failing  guides off the  guides on the  short nets
                    range (global   range, wire    (3.1 um or less,
                    route)          off (detailed  pin to pin on
                                    route)         M2 and M3)
=========  =======  ==============  =============  ===============
top        49       24 (1,111 um)   20 (484 um)    5 (12 um)
tile       9        5 (127 um)      4 (80 um)      0
=========  =======  ==============  =============  ===============

The figures in parentheses are the off-range wire of each group. Where the
guides leave the range, the wire follows them almost exactly. Two nets of each
kind (um):

==================  ======  =====  =====  =====  =====  =====
net (top)           source  M4     M5     M6     M7     M2-M3
==================  ======  =====  =====  =====  =====  =====
``clk_trunk_16_y``  guides  66.7   3.7    21.7   0.0    0.0
\                   wire    66.7   2.7    21.3   0.0    0.1
``clk_trunk_42_y``  guides  59.3   0.0    28.5   0.0    0.0
\                   wire    63.6   0.3    24.3   0.0    0.0
``clk_trunk_47_y``  guides  0.0    0.0    111.2  0.0    0.0
\                   wire    79.4   2.1    26.4   0.3    7.2
``clk_trunk_44_y``  guides  0.0    0.0    148.8  0.0    0.0
\                   wire    57.8   0.8    90.6   0.2    1.3
==================  ======  =====  =====  =====  =====  =====

Across all trunks, 87.3% of the top's guide run and 95.5% of the tile's lie
on the range, against 78.3% and 87.8% of the routed wire. The leaf nets keep
0.3% and 0.0% of their guides there, so the clock range reaches the nets that
drive no register clock pin and leaves the leaves on the signal range, as
intended.

Why global route leaves the range
---------------------------------

Global route was run again on a copy of the top's ``4_cts.odb`` with the
flow's settings (the layer adjustments of ``pre_route.tcl``,
``clock_layers.tcl``, ``pin_access``, then ``global_route
-congestion_iterations 30``). It gave the flow's result exactly (617,518 um,
the same guide lengths on every trunk net), so the off-range runs come from
the first global route and not from the incremental routes after it.

The flow's run needed nine extra iterations to remove overflow::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 1/30
   ...
   [INFO GRT-0102] Start extra iteration 9/30

The same run with ``-congestion_iterations 1 -allow_congestion`` left
overflow of 181 on M6 and 83 on M7 (294 in all), and its trunk guides lay
99.7% on M6 and M7. Only the eight one-hop nets into the tiles' clock pins
(``clk_tile_pin_*_y``) kept more than 1 um off the range, and
``clk_trunk_16_y`` went from 66.7 um of M4 to none. The first route and its
layer assignment therefore honour the clock range, and the overflow
iterations that follow move trunk runs out of the congested M6 and M7 corridor
rows onto M4 and M5 of the signal range. None of the options of
``global_route`` or ``set_routing_layers`` keeps the range through those
iterations, and leaving the overflow in place is no fix. The tile's global
route, which took four extra iterations, was not run again. There
``clkbuf_split_7_y`` runs 19.4 um on M4 in a gcell row whose M6 usage is 9 of
9, which fits the same cause.

Why detailed route leaves the guides
------------------------------------

Ten of the twenty top nets in the second group (``clk_trunk_41_y`` to
``clk_trunk_57_y``) run along the south die edge, with their M6 guide in the
single gcell row from y = 1.14 to 1.71 um. The top grid's VSS and VDD rails
run along that edge on M6 (y = 0.909 to 1.197 and 1.293 to 1.581 um) over the
whole width. At the 32 nm spacing of M6 they leave one of the row's nine M6
tracks free (y = 1.680 um). Global route nonetheless stores a usage of 8 or 9
on M6 for that row between x = 214 and 326 um, and the detailed router, with
no room on the guide's layer, takes M4 instead. The other top nets of this
group and the tile's four were not traced track by track. The tile's M6 carries a rail pair every 2.7 um, so a one-gcell row there
can lose most of its tracks in the same way.

Guide rewrite
-------------

``flow/common/clock_trunk_layers.tcl`` edits the trunk nets' guides in the
database after the last global route. A trunk net is a clock net whose loads
are all buffers, inverters, clock-gate clock pins or the tile's ``clk_core``
pin, the same rule as ``make clock-layers``, and the range is read from the
block, so one script serves both levels. For each such net:

* a guide run (a box longer than one gcell) on a layer outside the range is
  moved to the range layer of its direction (M6 or M7 at the top, M5 or M6 in
  the tile), and a single-gcell via stack is added at both of its ends from
  the old layer to the new one,
* a run already on the range is widened by one gcell on each side, to give
  the detailed router tracks beside a row that rails take,
* single-gcell boxes (pin access and via stacks) and every leaf net are left
  as they are.

It must be sourced at the end of ``POST_GLOBAL_ROUTE_TCL`` (at the top after
``clock_rebalance.tcl``), before ``5_1_grt.odb`` is written, because detailed
route reads the guides from that database. Any later ``global_route`` of a
trunk net undoes it. The top's flow sources it (see the tile's route below); the tile's does not yet.

Measured on the guides
----------------------

The script was sourced from within a procedure, as ORFS sources its hooks, on
copies of both ``5_1_grt.odb`` files (0.5 s at the top). On the tile's
``4_cts.odb``, which has no gcell grid, it stops with ``clock_trunk_layers: no
gcell grid, global route has not run``.

=========  ===============  ==============  ==============  ===============
level      trunk guide run  nets with more  runs moved      runs widened
           on the range     than 1 um of
                            guides off it
=========  ===============  ==============  ==============  ===============
top        87.3% → 100.0%   32 → 0          281 of 32 nets  1,037
tile       95.5% → 100.0%   6 → 0           46 of 8 nets    679
=========  ===============  ==============  ==============  ===============

The 32 top nets include the 24 failing ones of the first group, and the tile's
6 include its 5. The top's trunk guide run went from 530 um on M4 and 558 um
on M5 to none (1 um of M5 is left in via stacks), and M6 and M7 went from
5,233 and 2,301 um to 5,767 and 2,863 um. ``clk_trunk_16_y`` now has 88.3 um
of M6 and 3.9 um of M7, ``clkbuf_split_7_y`` in the tile 19.4 um of M6 and
10.3 um of M5. The leaf nets' guides are unchanged on both levels.

The guides of every trunk net still join all of its pins: boxes on one layer
that touch, or on adjacent layers that overlap, were merged, and every pin's
boxes on its own layer fell in one group (270 of 270 at the top, 58 of 58 in
the tile, before and after). The same check on a copy of the script without
the via stacks found 30 top and 7 tile nets split.

Detailed route of the tile's trunks
-----------------------------------

A detailed route of the tile's trunk nets alone was tried on a copy of
``base/6_final.odb``. The wire of the 58 trunk nets was removed, their guides
were replaced by the rewritten ones from the tile's ``5_1_grt.odb``, and
``detailed_route`` ran at 3 threads with every other net left routed. Pin
access took about 9 minutes and the 0th iteration 18, after which the router
reported::

   [INFO DRT-0199]   Number of violations = 299.
   Viol/Layer          M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      1      0     22      0     36      0
   EOL                  0      0      8      0      0      0      0
   Metal Spacing        3      0     12      0     23      0     18
   Recheck              0      0      4      0     41      0     19
   Short                0      0      4      4     28      9     29
   eolKeepOut           0      0     35      0      3      0      0

Both attempts (``-droute_end_iter`` 5, then 1, which still starts the 1st
iteration) were stopped in the 1st iteration for time, before the database
was written. The trunks' routed wire by layer was therefore not measured, and
whether these violations belong to the trunk nets or clear in later
iterations is not known. No run with the original guides was made to compare
against.

Detailed route of the tile with the rewritten guides
----------------------------------------------------

The tile's route step was run again from its own ``4_cts.odb`` (the fifth
pass's flow at commit 65c2e45, 4 threads) with the script as
``POST_GLOBAL_ROUTE_TCL``, as variant ``layers`` beside the base route of
the same run. The hook reported ``54 trunk nets, 24 runs of 4 nets moved to
M5-M6, 677 runs widened``. Detailed route ended with 0 violations in both
(8,042 and 7,921 after the 0th iteration). ``scripts/clock_layers_report.tcl``
on each ``5_2_route.odb``:

===================  ==============  ===================  ===============
route                trunk nets off  trunk wire on M5/M6  worst net, off
                     M5/M6 beyond    (M4 of all trunks)   layer against
                     1 um a pin                           allowance (um)
===================  ==============  ===================  ===============
base                 8 of 54         90.2% (201.6 um)     30.03 / 11.00
rewritten guides     2 of 54         94.7% (86.3 um)      12.88 / 11.00
===================  ==============  ===================  ===============

The two nets left are ``clknet_0_clk_core`` (7.84 um off against 7.00) and
``clknet_2_3_0_lane[1].lane_clk`` (12.88 against 11.00). Their guides are
on M5 and M6 but for single-gcell via stacks at the pins. The root net's
off-layer wire is 5.78 um of M4 among five clock gates that stand side by
side in one row (x = 49.3 to 54.1 um, pins 1.13 um apart), where the router
joins neighbouring pins below M5 instead of climbing to the trunk between
them. The rewrite does not reach such pin-to-pin hops, and the allowance
was left at 1 um a pin. The tile's split ECO then undoes part of it. The same route taken through
``make tile-final`` and the split ECO (variant ``layers_split``) has 5 of 54
trunk nets off (93.5%), and a copy of the ECO that sources the script again
after its incremental global route (``layers_split2``; the script moved no
run there and widened 701) has 6 of 54 (92.2%); both ECO routes end at 0
violations. The nets that the ECO changed (``clknet_0_clk_core_regs``,
``lane[1].lane_clk``, ``lane[2].lane_clk`` among them) have neither a new
pin nor a moved cell: their drivers and loads stand where they stood before
the ECO, so their wires were replaced by the ECO's detailed route itself, on
guides that lie on M5 and M6. Why the router takes M4 there was not traced.
The tile flow of record does not carry the hook yet,
since adopting it means a new tile pass and sign-off run; the top's flow
carries it from the commit that adds this section
(``flow/shingle_gemm/post_global_route.tcl``).

Not checked
-----------

* A complete detailed route of the top with the rewritten guides, and timing
  and DRC of the tile's ``layers`` route (only its router count and
  ``make clock-layers`` were read).
* Whether the moved runs overflow M6 and M7. They return to the corridor rows
  that the overflow iterations had cleared, and global route does not count
  them again.
* The tile's global route was not run again, so the overflow iterations are
  shown as the cause at the top only.
* The five short top nets (2.0 to 3.1 um, pin to pin on M2 and M3) have no
  run to move and will still fail, by 0.02 to 0.68 um. Their guides are
  already on the range.
