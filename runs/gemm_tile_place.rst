Tile placement at the long-life grade
=====================================

Run: ``make tile-place tile-place-report`` on the three-lane RTL of commit
dcab4cf, ORFS with the project's hooks, 4 threads. Timing is read at SS alone
(slow Liberty, the grade's slow derates, placement parasitics, ideal clock) in
the functional mode.

.. image:: img/gemm_tile_place.png
   :width: 320

The tile places with 100 ps of setup slack at SS and no slew violation beyond
0.1 ps. The worst paths start at ``control/add_set`` and end in the first stage
of the accumulate adder of bank 0, lane 1 (``s1_small``), after a buffered
fan-out across the bank. They are set by the logic depth of the adder's first
stage rather than by placement. Without the grade's derates the worst slack is 199 ps,
so the grade costs 99 ps here.

.. code-block:: text

   worst slack max 100.15
   worst slack min 11.67
   worst setup slack without the grade's derates 198.91
   standard cells 33052, SLVT 6325 (19.1%)
   Design area 6936 um^2 51% utilization.

Synthesis gives 28,107 cells with the six macros, and placement 33,052 standard
cells (tap cells, port buffers, repair buffers and the scan enable tree
included).

===================  ===========  ==========
group                synthesis    placed
===================  ===========  ==========
lane[0..2], each     5,882        6,163 to 6,222
bank[0]              4,370        4,764
bank[1]              2,500        2,635
act_buffer           2,402        2,683
drain_port           520          509
ingress              345          348
control              313          303
tile level           10           3,259
===================  ===========  ==========

Two faults were met and fixed on the way.

The first placement left ``scan_en`` unbuffered. The functional SDC holds it at
0, and repair_design leaves a constant net alone, so 4,601 scan-enable pins hung
on the port with 39 ns of transition. ``flow/common/scan_enable.tcl`` now lifts
the case analysis for one repair pass before the stage's own repair, which put
1,181 buffers on the net.

.. code-block:: text

   bank[1].accumulators/set_macro[1].sram/read_data[2]$_DFF_P_/SE   60.00 39171.72 -39111.73 (VIOLATED)
   [INFO RSZ-0038] Inserted 1181 buffers in 1 nets.

Detailed placement then stopped on the endcaps (``DPL-0004 Placed in rows
check failed (812)``, ``DPL-0033``). The hold-buffer bands in front of the macro
pins were partial blockages, which the legaliser treats as closed, and the row
ends stand inside them. The bands are now soft blockages, which keep global
placement out and leave the space to the legaliser.

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
pins over the 60 ps transition limit   4,608 (39 ns)   4 (60.11 ps)
detailed placement                     DPL-0033        legal
worst setup slack at SS                101.76 ps       100.15 ps
=====================================  ==============  ==============

The global-placement check passed on this run (``place_check: constraints,
macros and supplies are clean``). Run on the same database with a misspelt port
pattern, a macro moved onto its neighbour and a cell taken off its supply, it
failed on each of them. ``signoff run signoff/gemm_tile.toml --early`` on
``3_place.odb`` passed lock, placement, exceptions, constrained and sdc in both
modes and at every corner.

Not checked yet: hold with a built clock tree, the shift mode in the flow, the
clock layers at routing and the IR drop of the grid. The SRAM timing rests on
the typical-only view and is an estimate.

Runtimes at 4 threads, from a clean build directory (15 minutes in all):

===============================================  =======
stage                                            time
===============================================  =======
synthesis (canonicalize, Yosys, database)        2:34
floorplan, macros, taps, power grid              2:15
global placement (skip-io, pins, timing-driven)  5:18
resizing with the scan enable tree               2:04
detailed placement                               1:57
===============================================  =======
