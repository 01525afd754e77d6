================================
Shingle-GEMM integration notes
================================

``shingle_gemm`` is delivered as a hard macro for the chip top, placed as a
strip between the shared-memory fabric on its north long edge and the vector
unit on its south long edge. It contains eight placements of the hardened tile
``gemm_tile``, all in orientation R0, and the top region at its west end. The
outline is 939.816 × 151.74 µm, and the tile is 107.352 × 128.52 µm. The block
uses every metal layer up to M9, so no chip routing may cross it.

Figures marked as from the ``make signoff`` run come from the sign-off runs
and own checks of the run started at commit 02f48cf from an empty build
folder, on the tile's fifth pass (split ECO) and the top's eleventh pass (its
ECO database), both rebuilt by it; its figures equal those of the run at
80e15b9. Figures
marked as from the fourth pass were read from the fourth-pass sign-off runs of
both levels, the tile's recorded at commit f37d454 and the top's at commit
46e16d5. The pin positions were read from the routed top database of the
fourth pass and agree with ``flow/shingle_gemm/pins.tcl``; the supply feed
points are those of ``[power]`` in ``signoff/shingle_gemm.toml``, which
``scripts/power_sources.py`` writes from the grid.

Views
=====

.. table:: Delivered views

   ====================  ==========================  ==========================
   View                  ``shingle_gemm``            ``gemm_tile``
   ====================  ==========================  ==========================
   GDS                   merged with the tile GDS    yes
   LEF abstract          yes                         yes
   Liberty               SS, TT and FF               SS, TT and FF
   gate-level netlist    yes                         yes
   SPEF                  SS, TT and FF               SS, TT and FF
   SDC                   func and shift              func and shift
   routed database       yes                         yes
   ====================  ==========================  ==========================

The tile views are needed only where the chip flattens ``shingle_gemm`` for
timing or IR analysis. The long-life grade script (``constraints/grade.tcl``)
and the clock-layer report are delivered with the views, and the measured
results of the grade are given in the grade document (``doc/grade.rst``).

Each Liberty view holds one corner. Its arcs include the block's own clock
tree, and no driving cell is assumed on the clock port. The views that
``make handoff`` writes into ``build/handoff/`` keep the grade's derates of
their corner, so the chip must not derate these cells again. The tile's views
that feed the project's own top flow (``build/flow/gemm_tile/views/``) are
written without derates, because the top derates them like any other cell.

The derates are folded arc by arc: each cell and wire arc's early and late
delay is set, scaled by its class's factor, as an annotation of the session
that writes the view (``scripts/handoff_views.tcl``). Each session then checks
that the 2,000 worst setup and 2,000 worst hold endpoints time the same as in
the derated session, within 1 ps. After the ``make signoff`` run started at
02f48cf, ``make handoff`` (view script of commit cf15fb7) wrote all
27 files and its check passed: the greatest difference was 0.00 ps at every
corner of both levels (4,000 endpoints a corner in the tile, 4,773 at the
top; ``runs/handoff_views.rst``). The top's SS view carries its open hold
miss: its worst hold reads −0.08 ps in both sessions.

Pins
====

Every signal pin is one wire of its layer wide and 0.4 µm long along the
layer, at the die edge. Along each span the pins follow the order of the
table, with bit 0 of a bus first (west end or south end), at steps of 0.288 µm
on the north and south edges and 0.672 µm on the west edge. The east edge has no pins. Each port with its
clock and direction is listed in the interface document.

.. table:: Signal pins of shingle_gemm

   =====  =====  ==================================  ===================
   Edge   Layer  Pins, in order                      Span (µm)
   =====  =====  ==================================  ===================
   north  M5     ``wt_valid``, ``wt_ready``,         x = 1.164 to 19.884
                 ``wt_data[63:0]``
   north  M5     ``act_valid``, ``act_ready``,       x = 20.172 to 38.892
                 ``act_data[63:0]``
   south  M5     ``res_valid``, ``res_ready``,       x = 1.164 to 38.316
                 ``res_data[127:0]``
   west   M4     ``reg_rdata[31:0]``, ``reg_ack``,   y = 2.316 to 52.044
                 ``reg_wdata[31:0]``,
                 ``reg_addr[7:0]``, ``reg_we``,
                 ``reg_req``
   west   M4     ``rst_reg_n``, ``clk_reg``,         y = 52.716 to 54.732
                 ``clk_core``, ``rst_core_n``
   west   M4     ``scan_en``, ``scan_in[8:0]``,      y = 55.404 to 67.500
                 ``scan_out[8:0]``
   =====  =====  ==================================  ===================

The west pins sit in the south half of the edge, since the weight FIFO macros
take the north half of the top region. ``clk_core`` is at y = 54.060 µm and
``clk_reg`` at y = 53.388 µm.

.. table:: Pins of gemm_tile

   =====  =====  ==================================================================
   Edge   Layer  Pins
   =====  =====  ==================================================================
   north  M5     ``clk_core``, ``rst_core``, ``bc_*``, ``aw_*``, ``cfg_*``
   south  M5     ``drain_req``, ``drain_set``, ``drain_col``, ``drain_data``,
                 ``bank_ready``
   west   M4     ``scan_en``, ``scan_in[7:0]``, near the north-west corner
   east   M4     ``scan_out[7:0]``, at mid-height
   =====  =====  ==================================================================

The tile's abstract blocks M1 to M6, and its supply pins are its M6 straps,
onto which the top's M7 straps land.

Clocks
======

The chip provides clk_core at 800 MHz and clk_reg at 100 MHz, asynchronous to
each other, at the west edge. In scan shift both run at 100 MHz. The SDC
defines each clock at its pin with no source latency. The block was timed
with a ``BUFx4_ASAP7_75t_R`` driving every input, clocks included, and 10 fF
on every output. The transition at both clock pins must stay within the clock
limit of 40 ps.

The port budgets of the specification count from the mean clock arrival at
the block's port registers, not from the clock pin. The chip's registers on
the stream ports must therefore be clocked at the same time as those port
registers, that is one insertion delay after the block's clock pin. In the
table, the insertion is the mean arrival at the port registers, and the
register range is the earliest and latest arrival over every register and
SRAM clock pin of both levels, from flat timing in the functional mode without
derates.

.. list-table:: Clock insertion of shingle_gemm, make signoff run
   :header-rows: 1

   * - Corner
     - clk_core insertion
     - Largest offset of a clk_core port register from the mean
     - clk_core register range
     - clk_reg insertion
   * - SS
     - 759.2 ps
     - 32.5 ps
     - 655.5 to 789.0 ps
     - 96.1 ps
   * - TT
     - 572.7 ps
     - not read
     - not measured
     - 69.1 ps
   * - FF
     - 479.6 ps
     - not read
     - 431.8 to 531.2 ps
     - 56.3 ps

The insertions and the SS offset are sign-off's figures of the top; the
register ranges are from the flat timing of that run. The tile's own
insertion, from its ``clk_core`` pin to its port registers, was 181.3 ps at
SS, 137.0 ps at TT and 117.4 ps at FF in its sign-off of that run; the tile's
present layout, whose clock port drives one buffer at the pin, reads
178.4 ps at SS, 138.9 ps at TT and 122.5 ps at FF (``make signoff`` at
fe63db0), and the top has not yet been timed on it. The spread of
clk_core arrival over both levels exceeds the 100 ps of the specification at
SS (133.5 ps, from tile 7's registers to the result buffer's entries) and is
99.3 ps at FF. This is an open item.

Timing views and the grade
==========================

Each mode's SDC (``constraints/shingle_gemm.func.sdc`` and
``constraints/shingle_gemm.shift.sdc``) sources ``constraints/grade.tcl``,
which applies the derates of the long-life grade for the corner being timed.
The corner is taken from ``SIGNOFF_ROLE``, ``SIGNOFF_CORNER`` or
``GRADE_CORNER`` (``slow``, ``fast`` or ``typical``), and the script stops
with an error when none is set. The SDC also sources the sign-off command's
``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` sets the reference pin of
the port budgets, so that file must be present where the SDC is read.

.. table:: Derates applied by the grade

   ==================  ============  ============
   Derate              SS            FF and TT
   ==================  ============  ============
   data, late          1.10          1.05
   clock tree, late    1.13          1.05
   SRAM views, late    1.15          1.10
   cells, early        0.95          0.95
   SRAM views, early   0.90          0.90
   nets                0.95 / 1.05   0.95 / 1.05
   ==================  ============  ============

The grade also caps transition at 60 ps on data nets and 40 ps on clock nets,
or at the kit's own Liberty limit where that is lower. These derates are
already in the hand-off Liberty views, and apply again only where the chip
reads the netlist and SPEF with the block's SDC.

The SRAM macros ``fakeram_256x64`` and ``fakeregfile_128x64`` have a Liberty
view at the typical corner only, and the same view is read at SS and FF. The
wider SRAM derates above stand in for the missing corners, and every slack
that rests on a macro arc is an estimate. No port arc of either level passes
through a macro, because every macro input comes from a flop and every macro
output is registered before any logic. The estimates therefore lie inside the
block's own closure, on the paths into and out of the macros.

When the top is timed with each tile as its Liberty view, the tile's
internal clock tree is not derated as a clock tree. Its delay is folded into
the view's output arcs, which take the data derate (1.10 rather than 1.13 at
SS), and into its setup and hold values, which take none. Flat timing over
both levels (``make flat-timing``) applies the clock-tree derate inside the
tiles, and its figures are the ones to use where the chip times across the
block boundary.

Supply
======

The supply pins are M9 straps over the full height of the block, 1.6 µm wide,
and the chip connects them through pads on M9.

.. table:: Supply pins and feed points, make signoff run

   ====  ======  =====================  =================  ==========================
   Rail  Straps  Strap centres (µm)     Pad rows (µm)      Feed points
   ====  ======  =====================  =================  ==========================
   VDD   32      x = 5.04 + 30 i,       y = 15.87 + 30 j,  800, five at 3 µm steps
                 i = 0 to 31            j = 0 to 4         along each pad
   VSS   31      x = 20.04 + 30 i,      y = 0.87 + 30 j,   744, five at 3 µm steps
                 i = 0 to 30            j = 0 to 5         along each pad, fewer where
                                                           a pad runs off the die
   ====  ======  =====================  =================  ==========================

The feed points are those of ``[power]`` in ``signoff/shingle_gemm.toml``.
Sign-off feeds each rail only at points on its M9 straps under each pad's
footprint of about 16 µm, at 30 µm pitch per rail, with the VSS rows 15 µm
below the VDD rows. The chip must place its pads at these positions or at a
finer pitch. The IR drop is static and measured from these points as ideal
supplies, and the tile is fed in its own run at points on its M6 straps.

The specification gives 2% per rail in all, 0.5% to the tile and 1.5% to the
top grid, because the drops of the levels add. The share left to the chip top
is 2% less the block's measured drop.

.. table:: Static IR drop, make signoff run

   ====  ===========  ==========  ===========  ===================
   Rail  Tile         Top grid    Block        Left to the chip
   ====  ===========  ==========  ===========  ===================
   VDD   0.40%        1.08%       1.48%        0.52%
   VSS   0.36%        1.26%       1.62%        0.38%
   ====  ===========  ==========  ===========  ===================

The top's worst VDD drop is in tile 6's footprint and its worst VSS drop at
weight FIFO macro 0, both within its 1.5% share; the tile's are at its
accumulator SRAMs, within 0.5%. The block's sum is each level's worst, which
need not lie at the same place, so the chip's share is at least the figure
shown. The drop of the chip's grid and package above the pads must stay
within it.The specification
estimates 290 mW at TT. The sign-off of the ``make signoff`` run reads 539.0
mW on the workload run at TT, with each tile counted at the 61.0 mW of its own
run. Its SRAM power is only what the typical-only views state, so both the
power and the IR drop are estimates.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. Each is
synchronized by two flops in its own domain, and every flop is reset
synchronously, so each reset must be held low for at least 16 cycles of its
own clock with that clock running. Every clock gate is open while its domain
is in reset. Either reset may be asserted alone at any time, in any order, and
while it is asserted no port of its domain accepts a transfer.

A reset of clk_core alone aborts the running and the queued job. The
synchronized reset is registered twice more by the north corridor stages
before it reaches each tile, and once more inside the tile. It takes effect on
the third clk_core edge after ``rst_core_n`` falls, and from then until it ends
``wt_ready``, ``act_ready`` and ``res_valid`` are low, the weight FIFO and the
result skid buffer are emptied, and both activation buffers and accumulator
sets are freed. The register block keeps its registers. It drops a start
waiting for the core, shows CORE_RESET as 1 until at least three clk_reg
periods after the reset ends, and sets ABORTED when a job or a start is
dropped. ``wt_ready`` rises no later than the
eighth clk_core edge after ``rst_core_n`` rises, and software must wait until
CORE_RESET reads 0 before it writes START.

A reset of clk_reg alone returns the registers to their reset values, clears
ABORTED and drops a start waiting for its acknowledge. ``reg_ack`` is low
during the reset. Jobs already held in the core run on, and the three streams
are not affected. Every STATUS read and every START after the reset waits
for the second status word after the reset, until a core reset ends the wait. The full
outcomes, including requests that meet a reset, are given in the interface
document (section Resets).

Scan
====

The block has nine scan chains and one ``scan_en``, which is 0 in functional
operation. In shift both clocks run at 10 ns, and capture cycles run at the
same period with ``scan_en`` at 0. Chains 0 to 7 shift on clk_core and chain 8
on clk_reg, so the chip's test controller must clock each chain from its own
clock. Every scan flop is an SDFH stage that returns QN, so each stage
inverts, and a chain inverts overall when its length is odd.

Chain c (0 to 7) enters at ``scan_in[c]``, passes chain c of each tile in
order T0 to T7, and then the top's clk_core flops before ``scan_out[c]``.
Chains 0 to 3 take the flops of the top region's north units (broadcast,
activation distributor, weight FIFO, sequencer) and some of the drain and
result logic. Chains 4 to 7 return west along the south corridor through the
drain chain stages, from tile 7 to tile 0, and end in the result buffer and
the drain controller. Chain 8 holds the 167 flops of the register block and
its reset synchronizer. The top's chains end on a flop, with no lock-up latch
before ``scan_out``.

Inside the tile, chain c runs from ``scan_in[c]`` on the west edge to
``scan_out[c]`` on the east edge and ends in a lock-up latch (DLLx1,
``scan_lockup_c``), which adds neither a cycle nor an inversion and gives the
hop to the next tile half a shift period of hold margin. No chain ends on the
first flop of a synchronizer.

.. table:: Scan chains, make signoff run

   =====  ========  =========================  ==========  ========  ==========
   Chain  Clock     Stages per tile, × 8        Top flops   Length    Overall
   =====  ========  =========================  ==========  ========  ==========
   0      clk_core  576                        700         5,308     straight
   1      clk_core  575                        702         5,302     straight
   2      clk_core  575                        700         5,300     straight
   3      clk_core  575                        702         5,302     straight
   4      clk_core  575                        701         5,301     inverted
   5      clk_core  575                        701         5,301     inverted
   6      clk_core  575                        702         5,302     straight
   7      clk_core  575                        700         5,300     straight
   8      clk_reg   none                       167         167       inverted
   =====  ========  =========================  ==========  ========  ==========

The lengths and inversions are those that ``make scan-shift`` shifted through
the signed-off netlists of both levels in that run.

The stitched order of every chain is listed flop by flop in
``build/flow/shingle_gemm/scan_chains.txt`` and, for the tile, in
``build/flow/gemm_tile/scan_chains.txt``. Both are written by the clock tree
step, since the chains are stitched after placement, and ``make scan-shift``
shifts every chain of a level through its final netlist against these lists.

Rebuilding the views
====================

``make signoff`` rebuilds every level from a clean checkout and runs
sign-off at each level, and ``make handoff`` collects the views of both levels
into ``build/handoff/``. Each view can also be rebuilt on its own, in the
order of the table:

.. list-table:: Make targets of the views
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - Target
     - Written to
   * - tile database, GDS, netlist, SPEF
     - ``make tile-final``, then ``make tile-eco-split``
     - ``build/flow/gemm_tile/results/asap7/gemm_tile/split/``
   * - tile LEF and Liberty
     - ``make tile-views TILE_VARIANT=split``
     - ``build/flow/gemm_tile/views/``
   * - top database, GDS, netlist, SPEF
     - ``make shingle_gemm-final SHINGLE_GEMM_TILE_VIEW=tile TILE_VARIANT=split``
     - ``build/flow/shingle_gemm/results/asap7/shingle_gemm/base/``
   * - sign-off netlist, and SPEF by corner
     - ``make tile-signoff``, or ``signoff run signoff/shingle_gemm.toml``
     - ``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/CORNER.spef``
   * - SDC
     - none, kept in the repository
     - ``constraints/LEVEL.MODE.sdc`` with ``constraints/grade.tcl``
   * - all of the above, collected
     - ``make handoff``
     - ``build/handoff/``

The top's flow reads the tile's LEF and Liberty from
``build/flow/gemm_tile/views/`` and merges the tile's GDS of the variant named
by ``TILE_VARIANT``, so the tile views must be rebuilt before the top. The
views are written from the parasitics of the tile's sign-off run, so that run
comes first. ``make signoff`` runs the tile's ECO, its sign-off and then its
views in that order.
``make shingle_gemm-final`` starts the top flow again from synthesis whenever a
source or the tile's views are newer than its results. ``make
shingle_gemm-step SHINGLE_GEMM_STEP=...`` runs one flow target on the
databases as they stand. The clock-layer report of each level is rebuilt by
``make clock-layers LEVEL=...``, and the grade tables by ``make grade-report``,
as described in the grade document.
