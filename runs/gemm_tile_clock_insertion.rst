Tile clock insertion at the tree step
=====================================

The tile's clock insertion delay is 249 ps at SS in sign-off with the grade's
derates and 218 ps without them, against about 150 ps in the plan. This
record traces that delay through the tree that ``make tile-cts`` builds and
compares tree-step variants on copies of the fourth-pass placed database
(``3_place.odb`` of ``base``). Each variant ran the whole tree step with the
project's hooks, repair included, and nothing before it was run again. The
base run gave the same database as the fourth pass (``4_1_cts`` sha1
``d02ecc0161f1a0e398d8``).

Method
------

Every figure comes from ``4_cts.odb`` in an OpenROAD session of its own with
one corner's libraries, the functional SDC (``GRADE_CORNER`` set,
``::clock_tree_built`` 1), the platform's ``setRC.tcl``,
``set_propagated_clock``, ``estimate_parasitics -placement`` and
``unset_timing_derate``. Latency is ``arrival_max_rise`` on the 4,615 pins
that ``all_registers -clock_pins`` returns, memory clock pins among them. This estimate takes clock
wires at the platform's 51 ohm/um and reads the base at 287.0 ps, 32% above
sign-off's 218 ps, so only the differences between variants count.

Slew was read a second time at TT with ``set_wire_rc -clock -layers {M5 M6}``,
the wire model the tree builder itself uses. That reading is given for tree
pins as the count over 40 ps. The base already has 33 such pins in it, 30 of
them leaf-buffer inputs, where the fourth pass's sign-off found none, so the
count is a relative figure. Setup slack is at SS and hold slack at FF, both
with the grade's derates and the same wire model.

Tree structure
--------------

The six clock gates (three lanes, two banks, the loader) are ICGx1 cells.
The tree builder treats them as the macro sinks of ``clk_core`` and the 1,603
ungated registers as a second sink group (``clk_core_regs``), builds one tree
under every gate, and then balances the groups with delay buffers::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 6 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1603 sinks.
   [INFO CTS-0010]  Clock net "lane\[0\].lane_clk" has 867 sinks.
   [INFO CTS-0036]  inserted 6 delay buffers

Every clock buffer is a BUFx24_ASAP7_75t_L (337 of them). A lane register
sits six cells below the port: the gate tree's root and one level, the gate,
the lane tree's root, one level and a leaf. The ungated registers sit seven
buffers deep. Two of those are delay buffers that match the gated branches,
and one is a second root just above the register tree's own. The slowest lane register reads as follows.

==================================================  ========  =====
stage (lane 0, slowest register)                    ps        share
==================================================  ========  =====
port wire from the driving cell to the tree root    35.8      12%
gate tree: root, level-one buffer and wires         84.2      27%
ICGx1 into the lane tree's root                     37.0      12%
lane tree: root, level, leaf and wires              153.5     49%
total                                               310.5
==================================================  ========  =====

Each BUFx24 stage costs 26 to 44 ps at SS, and the wires between the
stages, 1 to 29 um long, add 1 to 18 ps. The tile is too small for the wire to
matter much, so the delay is set by the number of stages and their speed.

================  =========  ==========  ==================
branch            registers  mean, ps    cells from the port
================  =========  ==========  ==================
ungated           1,609      290.3       7
loader            73         273.2       7
bank 0            218        267.9       6
bank 1            109        288.0       7
lane 2            872        285.2       6
lane 0            867        292.1       6
lane 1            867        283.6       6
================  =========  ==========  ==================

Variants
--------

Each row changes the base as named. The first four columns are the SS
estimate, then the TT reading with the layers' wire model.

.. list-table::
   :header-rows: 1

   * - variant
     - mean, ps
     - min, ps
     - max, ps
     - spread, ps
     - mean TT, ps
     - tree pins over 40 ps at TT
     - buffers
     - hold buffers
     - setup SS, ps
     - hold FF, ps
   * - base
     - 287.0
     - 262.6
     - 339.2
     - 76.7
     - 198.9
     - 33
     - 337
     - 6,443
     - +27.8
     - +14.9
   * - A. SLVT buffers (``CTS_BUF_LIST`` BUFx24_ASAP7_75t_SL)
     - 257.0
     - 238.5
     - 297.3
     - 58.9
     - 181.1
     - 30
     - 328
     - 6,031
     - +43.9
     - +14.9
   * - B. clusters of 30 within 60 um, gates clustered by 6
     - 285.2
     - 241.0
     - 362.3
     - 121.3
     - 195.0
     - 55 (21 over 80)
     - 210
     - 5,876
     - +30.0
     - +14.6
   * - C. gates ICGx4_ASAP7_75t_R
     - 279.9
     - 254.0
     - 339.3
     - 85.2
     - 194.8
     - 32
     - 337
     - 6,397
     - +21.8
     - +14.9
   * - D. A with gates ICGx4_ASAP7_75t_SL
     - 236.0
     - 216.4
     - 279.7
     - 63.3
     - 166.8
     - 30
     - 327
     - 5,739
     - +50.1
     - +14.9
   * - E. D without the gate tree's level
     - 215.2
     - 197.3
     - 258.8
     - 61.5
     - 151.2
     - 32
     - 324
     - 5,510
     - +59.6
     - +14.9
   * - F. E without the gated roots as well
     - 214.4
     - 191.3
     - 258.8
     - 67.4
     - 150.2
     - 67 (32 over 50)
     - 318
     - 5,613
     - +47.4
     - +14.9
   * - G. E with the root-fed gates beside the root
     - 215.3
     - 191.6
     - 258.8
     - 67.1
     - 151.2
     - 30
     - 324
     - 5,518
     - +69.5
     - +14.9

SLVT buffers (A) keep the tree as it is and take 4 to 8 ps off each buffer
stage, which gives 30 ps of mean. Wider clusters (B) took a level out of the
register tree, but its level buffers then drove longer nets to fewer leaves.
One leaf input reached 296 ps at SS and the spread 121 ps, as in the route
record's cluster trials, so B was dropped. ``-delay_buffer_derate`` 0.5 and 0 on top of D gave D's database bit
for bit (5 delay buffers each time), so that option does not reach the
balancing between the gated branches.

An ICGx4 in RVT (C) cuts the gates' own delay by about 10 ps, but the tree
builder kept both delay buffers on the ungated trunk, so only the gated
registers moved and the spread grew by 9 ps. With SLVT buffers and an SLVT
ICGx4 (D) the builder put one delay buffer less on the trunk, and the whole
tree gained 51 ps.

The remaining excess is structural. The gate tree's two level-one buffers
stand 24 um from its root in the tile's centre, so the level costs a full
stage (30 ps) for a distance that the root can drive itself. Variant E
(``clock_trim.tcl``, after the tree is built) connects the gates to the root
and takes one single-load buffer out of the ungated trunk to keep the
balance::

   [INFO FLW-0484] clock_trim: 3 tree buffers removed (clkbuf_1_0__f_clk_core, clkbuf_1_1__f_clk_core, clkbuf_regs_0_clk_core)

That gained another 21 ps. Removing the root buffer below each gate as well
(F) gained nothing further, because most ICGx4 then drove five to eight
BUFx24 inputs and its output reached 55 ps at TT. In E the root's net reaches
the bank 0 gate, 68 um away, with 47 ps of slew at TT. Variant G therefore
places the four root-fed gates in the root's row, so that each gate drives
its own single long wire. The bank 0 gate's clock pin then reads 22.5 ps and
its output net 37 ps. The count of tree pins over 40 ps and the worst of them
(51.6 ps at the root's input, set by the port's driving cell) are below the
base's.

Recommendation
--------------

Variant G is recommended: SLVT tree buffers, ICGx4_ASAP7_75t_SL gates and
``flow/gemm_tile/clock_trim.tcl`` in the tree step's post hook, set in
``config.mk``, ``pre_cts.tcl`` and ``post_cts.tcl``. The tree step run from
these files alone gave G's database bit for bit (``4_1_cts`` sha1
``16331a312f31b79635cf``). The gates are swapped in the tree step's pre hook
(``CLOCK_GATE_CELL``), so the RTL and its wrapper keep ICGx1, and the plan's
sentence on ICGx1 gates would then describe the netlist only up to placement.

=================================  ==============  ==============
figure                             base            recommended
=================================  ==============  ==============
mean latency, SS estimate          287.0 ps        215.3 ps
range, SS estimate                 262.6-339.2 ps  191.6-258.8 ps
mean latency, TT layer model       198.9 ps        151.2 ps
spread, TT layer model             41.4 ps         26.5 ps
register clock pin slew, TT model  26.6 ps         25.5 ps
tree pins over 40 ps, TT model     33              30
cells from port to lane register   6               5
clock buffers                      337             324
trunk nets (no register pin)       58              54
hold buffers                       6,443           5,518
setup slack, SS                    +27.8 ps        +69.5 ps
hold slack, FF                     +14.9 ps        +14.9 ps
SLVT share of core cells           18.2%           19.5%
=================================  ==============  ==============

Scaled by the estimate's ratio to sign-off, the mean would be about 164 ps
without derates and 187 ps with them. That is still above 150 ps. Going
further would take fewer gated branches, since every gated branch still holds
the root, the gate and three buffers below it.

Not checked
-----------

Nothing was routed. The routed layers of the trunks (9 of 58 off M5 and M6 in
the fourth pass), sign-off's extracted latency, slew and skew, and the FF and
shift-mode figures are not measured. Variant G turns the outputs of the four
moved gates into trunk nets up to about 60 um long, which that layer check
will have to cover. The slew figures are placement
estimates. The tile's timing views were not written again, and the top was
balanced to the old insertion delay, so its tree and the flat skew check
across the tile boundary must be redone with the new views. The logic check
of the netlist with the ICGx4_ASAP7_75t_SL gates and the project's own
SLVT-share and clock-layer checks were not run (the share above is counted on
the database). ``clock_trim.tcl`` stops the step with an error when a
gate is not fed from ``clk_core`` through a tree, and it warns when a trunk
has no link to spare. Neither case was provoked.
