Top sign-off
============

The full run of ``signoff run signoff/shingle_gemm.toml -j 4`` was not made,
because the top had no routed database in time (``runs/shingle_gemm_route.rst``).
Every check that reads the layout, its netlist or its parasitics needs
``6_final.odb`` and ``6_final.gds``. Two partial runs were made on what exists:
the checks that need only the RTL and the synthesised netlist, and the early
run on the database after the clock tree. Both use the top RTL of commit
2e1ed2f and its synthesis in ``build/flow/shingle_gemm/rtl3``.

Function and synthesis
----------------------

.. code-block:: text

   $ signoff run signoff/shingle_gemm.toml --only lock,design,bench,coverage,mutants,size -j 4 \
       --out build/signoff/shingle_gemm_function -D results=build/flow/shingle_gemm/rtl3b/results/asap7/shingle_gemm/base
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 24 s
           note: cells inside gemm_tile are not counted
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 497 s
           note: survivor 12 (all): rtl/gemm_tile_control.sv:131: gen_tile[1].u_tile.bank[1].accumulators.pair_enabled stuck at 1 in 'pair_enabled & adder_busy', in the logic of gen_tile[1].u_tile.control.bank_enable
   figures: bench_mac_per_lane_cycle=8 bench_cycles=10585 synth_cells=17354
   SIGNOFF PARTIAL shingle_gemm (not signed off): 6 passed

Constraints before routing
--------------------------

.. code-block:: text

   $ signoff run signoff/shingle_gemm.toml --early build/flow/shingle_gemm/rtl3b/results/asap7/shingle_gemm/base/4_cts.odb -j 4 \
       -D tile_views=build/flow/shingle_gemm/tile_views/tile_v1 -D tile_gds=build/flow/shingle_gemm/tile_views/tile_v1/gemm_tile.gds
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 15 s
           note: only taps were judged, by the rows and by the 41716 of 41716 cells that lie on one
   PASS  constrained  19 of 19 items passed, 109 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  exceptions   3 of 3 items passed, 110 s
   PASS  sdc          23 of 23 items passed, 110 s
   figures: timed_endpoints=26218 exceptions=21 excepted_endpoints=366 max_delays_ns=1.25
   SIGNOFF PARTIAL shingle_gemm (not signed off): 5 passed

Configuration
-------------

The tile's LEF, Liberty and GDS are named through ``[vars]`` (``tile_views``
and ``tile_gds``), which default to the tile flow's own outputs. A run on a
copy of them passes ``-D tile_views=...`` and ``-D tile_gds=...``, as the early
run above does.

The supply is fed at the pads of each rail, which sit on that rail's M9 straps
at 30 um pitch in both directions, the VSS rows 15 um below the VDD rows. Each
pad feeds five points along 12 um of its strap, under its 16 um footprint, 775
points for VDD and 768 for VSS. The strap centres (VDD at x = 23.04 + 30k um,
VSS at x = 8.04 + 30k um) were read from the grid of this floorplan.

Not run
-------

gatesim, equiv, rtl, structure, crossings, placement in full, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, levels, goals, record and the rest of the layout and timing checks
did not run, so their outcome is unknown. The clock-tree figures in
``runs/shingle_gemm_route.rst`` come from the flow, not from sign-off.
