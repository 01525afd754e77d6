Tile second pass: power grid, memory clock leaves, scan ports and hold
======================================================================

Run: ``make tile-synth tile-place tile-final`` from a clean build directory on
the three-lane RTL of commit c4bcb57, ORFS with the project's hooks, 4
threads, then ``make tile-eco`` on the routed database. Sign-off of both
databases is in ``runs/gemm_tile_signoff.rst``.

.. image:: img/gemm_tile_route.png
   :width: 400

The picture (``flow/gemm_tile/route_image.tcl``, ``openroad -gui`` with
``QT_QPA_PLATFORM=offscreen``) shows the routed base database with supply
straps and fill hidden.

The first pass failed sign-off on the static drop at the register files, on
memory clock pins hung on register leaves, on three ``scan_out`` ports without
a buffer and on the shift-mode ``scan_out`` budget. This pass changes the
flow for each of them and rebuilds the tile from synthesis.

Power grid
----------

The register files draw about 8.4 mW in sign-off (4 mW of macro power on top
of their Liberty power), through M4 bars that run across the macro every
0.768 um. In the first grid one or two M5 straps at 5.4 um crossed each macro,
and the current then ran along the M6 supply pins to the points where the top's
M7 straps cross them, every 10.8 um. The drop was found with OpenROAD's own
solver on the first routed database, with sign-off's sheet and via
resistances, its power per instance and its feed points, after the grid had
been rebuilt with each candidate.

===================================================================  ========  ========
grid on the first routed database                                    VDD, %    cells, %
===================================================================  ========  ========
first grid (M5 0.12 um at 5.4, M6 at 5.4)                            2.32      0.74
M5 0.216 um at 1.8 over the tile                                     0.67      0.39
M5 0.216 um at 1.35 over the tile                                    0.51      0.31
macro grid M5 0.216 um at 1.35, tile M5 0.12 at 5.4, M6 at 2.7       0.39      0.52
macro grid M5 0.216 um at 1.35, tile M5 0.216 at 2.7, M6 at 2.7      0.39      0.29
===================================================================  ========  ========

The last row is the grid of this pass. Denser M5 alone stalls near 0.5%, because the M6 run to the feed points
remains. Straps on M6 in the macro grid would cut the tile's M6 supply pins
over every macro, so the tile grid takes M6 at 2.7 um instead. Every strap of
the 5.4 um grid stays where it was (all 48 pin shapes of the first pass are
unchanged) and one is added between each pair, which gives 95 M6 pin shapes.
The die size and the signal pins are unchanged. ``signoff/gemm_tile.toml``
takes its 950 feed points from ``flow/gemm_tile/power_sources.tcl`` again.
The same solver on the new placed database read 0.39% on VDD and 0.35% on VSS,
and sign-off read exactly that on the routed one.

The denser straps took 9% of the global-routing resources (1,497,942 to
1,356,471 tracks), and detailed routing needed 94 minutes where the first pass
needed 56.

Clock tree
----------

The memory clock pins are taken off the net before the tree is built, and
``flow/common/macro_clock_attach.tcl`` gives each memory a leaf buffer of its
own after it, fed from the net above the nearest register leaf. No clock pin
is over the slew limit (22.9 ps worst at TT against 40).

Insertion delay stays near 250 ps at SS in sign-off, against about 150 ps in
the plan. Each of the six clock gates (three lanes, two banks, the loader)
adds the ICG and two or three BUFx24 levels below it, and the tree builder
delays the free registers to meet them with two delay buffers and a root of
their own. Each level costs 30 to 50 ps at SS with the 1.13 clock derate.
Wider sink clusters, a larger wire spacing and smaller leaf buffers were
tried on the placed database (placement parasitics, slow corner, grade
derates). None moved the mean by more than 6 ps, and wider clusters drove 53
tree-buffer inputs past 60 ps, so the stock clustering was kept. The wire
resistance of the clock nets is already that of M5 and M6.

==============================================  ========  =======  ==============
tree builder settings                           mean, ps  buffers  inputs > 60 ps
==============================================  ========  =======  ==============
stock clustering                                299.5     329      5
clusters of 30 within 60 um                     294.1     206      53
clusters of 40 within 80 um, buffers 100 um     307.1     165      not read
clusters of 50 within 40 um                     303.0     145      not read
clusters of 30 within 40 um, BUFx12f to BUFx24  304.6     210      not read
``-no_insertion_delay`` (182 to 380)            308.9     197      not read
==============================================  ========  =======  ==============

Routed and extracted, the registers see 206 to 232 ps at SS (mean 221.5 ps)
on ``flow/gemm_tile/clock_report.tcl`` and 252.6 ps in sign-off's mean arrival, 200 ps at TT
without derates. Reaching 150 ps would need fewer gated branches or gates
driven from the root.

Seven of 49 trunk nets carry M4 beyond the allowance of ``make
clock-layers`` (two in the first pass). The global router's guides already
hold the M4 segments (42 M4 boxes on ``clknet_3_7__leaf_clk_core_regs``), so
they come from global routing despite ``set_routing_layers -clock M5-M6``.

.. code-block:: text

   clknet_2_0__leaf_lane\[2\].lane_clk    16  0.18  1.33  39.40  37.97   6.10  40.91  16.00  FAILED
   clknet_3_7__leaf_clk_core_regs        17  0.07  4.14  51.08  36.91   8.02  55.29  17.00  FAILED
   clock-layers: FAILED, gemm_tile: 7 of 49 trunk nets off M5/M6 beyond the allowance, 0 unrouted, 89.0% of trunk wire on M5/M6

Scan ports and hold
-------------------

``flow/gemm_tile/scan_stitch.tcl`` now also puts a BUFx4 between each
``scan_in`` port and the first flop of its chain, since ``scan_in`` has no
load when the placement stage buffers the ports. The routed database has a
buffer on each of the 16 scan ports. ``make scan-shift`` passed on the routed
netlist with the stitched lengths.

.. code-block:: text

   ok      chain 0: 576 cycles, straight (stitched 576 stages, straight)
   ok      chain 1: 575 cycles, inverted (stitched 575 stages, inverted)
   scan-shift: passed, gemm_tile, 8 of 8 chains shift their stitched length (575 to 576 stages)

The hold margin went from 10 to 15 ps. The tree stage inserted 6,536 hold
buffers (5,489 in the first pass) and global routing 224 more, with the shift
paths timed through the free ``scan_en``. Functional hold in sign-off came out
at +10.8 ps at FF and +26.1 ps at SS.

The hops from ``scan_in`` to the first flops were still not repaired, because
the functional SDC makes the chain ports false paths. Sign-off found four of
them short in the shift mode (−44.4 ps at SS), together with the long
``scan_out`` nets (133 ps at SS on ``scan_out[0]``), one net in bank 1 (67 ps)
and the branch of the register tree that feeds the memory buffer of bank 1,
set 1 (64 ps).

ECO
---

``make tile-eco`` runs ``flow/gemm_tile/eco.tcl`` on a copy of the routed
database in the ``eco`` variant. It reads the routed SPEF for each corner
(a single ``extract_parasitics`` in the two-corner session left the nets
unannotated, and every slew then read clean), moves each memory leaf buffer
beside the leaf buffer it copies and makes it a BUFx8, puts a repeater every
20 um on the ``scan_out`` nets, runs ``repair_design`` and hold and setup
repair with the functional SDC, then hold repair again with the shift SDC
and the chain ports timed. Only new and resized cells are legalised, and only
their nets are rerouted.

.. code-block:: text

   eco: clkbuf_memory_5 moved 14.2 um to clkbuf_leaf_61_clk_core_regs
   eco: scan_out[0], 85 um from its driver, 4 repeaters
   [INFO RSZ-0038] Inserted 14 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 13 scan_out repeaters, 60 cells new, resized or moved, 110 nets to reroute

Both ECO runs stopped in detailed routing on the same pin, the first 30
minutes in (154 router violations after the first pass) and the second after
two passes (2,174, then 213), although the second also rerouted the signal
nets of every cell within 2 um of a changed one (6,033 nets).

.. code-block:: text

   [ERROR DRT-1231] Pin act_buffer/next\[118\]$_DFFE_PP_/SI does not have access point

Since rerouting the neighbours' nets did not help, the pin probably loses its
access points to a cell that the ECO places beside it, and the next attempt
should keep new cells off that flop (padding around the new cells before
legalising). ``flow/gemm_tile/eco.tcl`` is left as in the first run. The ECO database was therefore never
routed, and it has no views or sign-off. The repairs above are its figures
before routing, on the routed parasitics of the base variant.

Before and after
----------------

==================================  ====================  ====================
figure                              first pass            this pass
==================================  ====================  ====================
standard cells placed               39,827                41,080 (base)
utilisation after routing           56.5%                 57.3% (base)
global-route usage, overflow        15.5%, 0              18.2%, 0
detailed-route violations           0                     0
IR drop VDD / VSS                   2.32% / 1.39%         0.39% / 0.35%
worst clock pin slew, TT            114 ps (memory)       22.9 ps
insertion delay, SS (sign-off)      247.9 ps              252.6 ps
scan ports without a buffer         3                     0
functional hold FF / SS             +7.1 / +25.0 ps       +10.8 / +26.1 ps
shift hold SS                       +25.0 ps              −44.4 ps (base)
trunk nets off M5 and M6            2                     7
==================================  ====================  ====================

Not checked
-----------

The SRAM timing rests on the typical-only views and is an estimate. The clock
trunks on M4, the long ``scan_out`` nets, the three tree-buffer inputs near
the bank 1 memory buffer and the ``scan_in`` hold hops are open, since the
ECO that repairs them did not route. The flow itself still gives no hold
repair to the ``scan_in`` hops and no repeaters to long ``scan_out`` nets,
and places the memory leaf buffer at the macro pin.
