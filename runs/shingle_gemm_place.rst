Top placement with preliminary tile views
=========================================

Run: ``make -f flow/shingle_gemm/shingle_gemm.mk shingle_gemm-report shingle_gemm-image``
on the three-lane RTL of commit dcab4cf, ORFS with the top's hooks, 4 threads.
The tiles are placed from preliminary views (``SHINGLE_GEMM_TILE_VIEW =
preliminary``), written from an own run of the tile flow up to its pin
placement. Their Liberty has ideal clocks and placement parasitics, one corner
a session, without set_driving_cell and without derates, so every figure that
crosses a tile pin is an estimate. Timing is read with both corners loaded and
the grade's slow derates, placement parasitics and ideal clocks, in the
functional mode.

.. image:: img/shingle_gemm_place.png
   :width: 640

The image shows placement density. The tiles read as full, and the top region
at the west end holds the four FIFO macros in its north half.

Floorplan
---------

The three-lane tile is 107.352 x 128.52 um, so the strip comes out at
939.8 x 151.7 um (6.2:1) instead of the 830 x 138 um drawn for a 93 x 112 um
tile. The corridors are 11.38 um (south) and 11.84 um (north). Every corridor
stage was found by its module in the synthesized netlist and fenced by the data
flow, as the script reports:

.. code-block:: text

   [INFO FLW-0304] Tiles placed, corridors 11.376 um south and 11.844 um north.
   [INFO FLW-0311] u_broadcast/gen_first[1].u_stage: 376 cells, 74 um2, fence x 415.7 to 455.8 on the north side, tiles {}.
   [INFO FLW-0311] u_broadcast/gen_second[3].u_stage: 351 cells, 70 um2, fence x 806.5 to 846.5 on the north side, tiles {6 7}.
   [INFO FLW-0311] gen_chain[7].u_stage: 384 cells, 62 um2, fence x 862.2 to 902.2 on the south side, tiles {7}.

=======================  ===========  ==============  ==================
stage                    centre, um   serves          longest hop, um
=======================  ===========  ==============  ==================
broadcast stage 3, 0     213          stage 4, 0-1    168
broadcast stage 3, 1     436          stage 4, 2-3    391
broadcast stage 4, p     158 to 826   tiles 2p, 2p+1  56 (to tile centre)
drain request stage 3    256, 479     stage 4         211, 434
chain stage t            tile centre  tile t          0
=======================  ===========  ==============  ==================

A stage 3 copy sits halfway between the launch at the top region's edge
(x = 45 um) and its farther stage 4 copy. With the larger tile the far hop of
the broadcast is 391 um, above the plan's 300 um, and placed timing shows no
path on it among the worst ten. The drain request stages 3 were moved east of
the chain fences they met, which stretches the launch hop of the second copy to
434 um.

Results
-------

.. code-block:: text

   cells 36094 (4812 um2), 13433 in the top region, 22661 in the corridors, 24008 buffers and inverters
   top region utilization 41.2% (2119 um2 of cells on 5141 um2 of rows)
   worst slack 96.2 ps
   total negative slack 0.0 ps
   u_job_queue/run_lane_en[12]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1195.72 1099.51   96.20 (MET)
   u_weight_fifo/gen_macro[0].u_sram/macro/wdata_in[5] (fakeregfile_128x64)   58.00   45.14  -12.86 (VIOLATED)

Synthesis gives 17,293 cells with the eight tiles and four FIFO macros, against
the plan's 12,000. Repair then adds the buffers, most of them on the long
corridor nets under the 60 ps transition limit.

The worst setup path starts at ``res_ready`` (440 ps of input delay) and runs
through the result buffer, the drain controller and the job queue, 660 ps of
logic after the port. It is set by the RTL, not by distance. The hold misses
are the FIFO write data at the fast corner before the clock tree, which hold
repair is expected to take.

=============================  =====================  =====================
figure                         run 1                  run 2
=============================  =====================  =====================
top RTL                        three lanes (d1adce7)  three lanes (dcab4cf)
tile views                     four lanes             three lanes
PLACE_DENSITY                  0.60                   0.75
scan_en repair before resize   no                     yes
die, um                        827.5 x 136.1          939.8 x 151.7
placed cells                   32,536                 36,094
top region utilization         45.4%                  41.2%
WNS at SS, ps                  -81.0                  +96.2
TNS at SS, ps                  -496.5                 0.0
worst hold at FF, ps           -13.0                  -12.9
=============================  =====================  =====================

Run 1 used views written from the tile before it went to three lanes, so
``cfg_lane_en[3]`` of each tile was tied low and 32 drain outputs were open.
Its worst path went from ``u_job_queue/run_n_minus1`` to
``u_sequencer/release_count``, 14 gates and 20 repair buffers over 175 um,
because 549 sequencer cells had been spread into the north corridor. The RTL
changed between the runs as well, so the gain cannot be laid on the density
alone. In run 2 the top region's units still reach 100 to 200 um into the
corridors (act distributor and drain controller registers next to the fences
they feed).

Faults met
----------

Global placement diverged (``GPL-0304``, then ``GPL-0305``) while the fences
and placement blockages were both present. The placer counts every blockage of
the die as fixed area inside each fence. The gaps between tiles are therefore
kept empty by the row halo alone, and the fences are at least 40 um wide.

The hold-buffer keep-outs at the FIFO pins were partial blockages. The
legaliser treats them as closed and found the row-end cells inside them
(``DPL-0004 Placed in rows check failed (502)``), and as soft blockages they
still broke the fences. They are not in the floorplan, so the only room kept at
the FIFO pins is the 2 um row halo.

With routability-driven placement the placer read 72% of the strip as
overflowed, since the tiles block M1 to M6, and did not converge
(``Number of overflowed tiles: 249058 (72.12%)``). Placement is timing-driven
only.

The tiles snapped 0.26 um down onto the track grid and left a 12.14 um north
corridor (``FLW-0303``). The corridors are now sized one row under 12 um.

Not checked
-----------

Clock tree, routing, antenna and drop were not run. Global route on the placed
database (``shingle_gemm-grt``) still had overflow after 20 of its 50 extra
iterations (``GRT-0101``) and was stopped there, so this record has no count of
nets per corridor. The placed timing rests on the preliminary tile views and on the
typical-only FIFO view, so it is an estimate.
