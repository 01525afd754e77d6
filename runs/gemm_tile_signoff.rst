Tile sign-off of the routed base variant
========================================

Run: ``signoff run signoff/gemm_tile.toml -j 4`` (``--out
build/signoff/gemm_tile_base``) on the routed base variant of
``runs/gemm_tile_route.rst``, with the func SDC of commit 138b4b2, in which
the scan ports are false paths. A first run was stopped by mistake after lvs
and is not counted.

The verdict is ``SIGNOFF FAIL``, with 23 checks passed and ir, slack,
clocks, electrical and record failed. Function, logic, layout, drc and lvs
pass, and equivalence and the RTL comparison hold with ``scan_en`` at 0. The
timing misses come from the scan_out budget of the shift mode against the
lock-up latches, and from the memory clock pins on register leaves. The drop
misses at the register files.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 66 s
           note: latches that are listed: 8
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  routing      5 of 5 items passed, 708 s
   FAIL  electrical   6 of 13 items passed, 826 s
           fail slew/func/SS: 35 pins over; worst bank[0].accumulators/set_macro[0].sram/read_q$_SDFF_PP0_/CLK 0.1217 ns (at most 0.06)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[3], scan_out[4], scan_out[5]
   FAIL  slack        33 of 36 items passed, 829 s
           fail output_setup/shift/SS: -1.1701 ns (at least 0), scan_lockup_0/Q to scan_out[0]; 8 of 105 endpoints miss, by 9.107 ns in all
   PASS  rtl          6 of 6 items passed, 908 s
   PASS  power        3 of 3 items passed, 1327 s
   FAIL  clocks       8 of 10 items passed, 1346 s
           fail slew/func/TT: 114.07 ps (at most 40), bank[0].accumulators/set_macro[0].sram/read_q$_SDFF_PP0_/CLK; 45 of 4609 pins over
   FAIL  ir           0 of 2 items passed, 1642 s
           fail drop/VDD: 2.3204 % (at most 0.5), 16.2 mV at bank[1].accumulators/set_macro[1].sram/macro (102.632, 17.52)
           fail drop/VSS: 1.3934 % (at most 0.5), 9.75 mV at bank[1].accumulators/set_macro[1].sram/macro (102.632, 17.136)
   PASS  gatesim      24 of 24 items passed, 1727 s
   PASS  drc          3 of 3 items passed, 1747 s
           note: 12170 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1809 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=5071.5 wire_length_um=1.339e+05 power_mw=59.701 period_ns=1.25 setup_slack_ns=-1.1701 hold_slack_ns=0.00708
   SIGNOFF FAIL gemm_tile (not signed off): 23 passed; failed: ir, slack, clocks, electrical, record

=========================  ===========  ===========  ===========
slack, ns                  SS           TT           FF
=========================  ===========  ===========  ===========
setup, func                +0.038       +0.263       +0.321
hold, func                 +0.025       +0.017       +0.007
output setup, shift        -1.170       -1.124       -1.107
=========================  ===========  ===========  ===========

The functional worst path runs from ``control/add_set`` into the first stage
of the bank 0 accumulate adder, as at placement. The hold margin of 10 ps left
7 ps at FF.

The shift miss was a constraint matter. The latch opens on the falling edge,
and the shift SDC of that run gave the tile 4 ns from the rising edge. The SDC
of commit debbf45 counts the budget from the falling edge, and the ECO run
below meets it.

The drop is read with the 240 feed points of each rail where the top's M7
straps cross the tile's M6 pins (``flow/gemm_tile/power_sources.tcl``), at
59.7 mW. It peaks at the register files, which take 4 mW each through their M4
bars and the M5 straps of the memory grid. Closing it needs denser straps over
the memories, which means a run from the floorplan.

Each miss is listed in ``signoff/pending`` with its figure. The ``record``
check has no baseline row for the tile yet. The ``eco`` variant has not been
signed off, and the port buffers and own memory leaves that the flow now adds
await a run from placement.

ECO variant
-----------

``signoff run signoff/gemm_tile.toml -j 4 -D variant=eco --only
timing,placement,structure`` on the ``eco`` variant, with the shift SDC of
commit debbf45. The memory leaf buffers cleared every clock pin from the slew
list. Two ports without a buffer stay just over the limit, and the lighter leaf
of ``read_q`` moved one shift hop into a hold miss.

.. code-block:: text

   OPEN  electrical   10 of 13 items passed, 224 s
           fail slew/func/SS: 2 pins over; worst scan_out[5] 0.06488 ns (at most 0.06), scan_out[3] 0.06175 ns (at most 0.06)
   FAIL  slack        30 of 37 items passed, 224 s
           fail hold/func/SS: -0.01965 ns (at least 0), bank[0].accumulators/set_macro[0].sram/read_q$_SDFF_PP0_/QN to lane[0].datapath/s6_total[22]$_DFF_P_/SI; 1 of 9862 endpoints miss

The new shift SDC meets timing but fails the port budget check, because it
gives ``scan_out`` 3.0 ns where the budget asks for at least 6.0 ns.

.. code-block:: text

   FAIL  sdc          21 of 22 items passed, 430 s
           fail output_delay/shift: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 3] ns against the mean clock arrival at SS (min at most 0, max at least 6)

The hold miss needs one delay buffer on that SI pin and another incremental
route. The clocks, drc, lvs, ir and function checks were not run on this
variant, so ``signoff/gemm_tile.toml`` still points at the base variant.
