Top sign-off
============

The top has no routed database yet, so the full run of
``signoff run signoff/shingle_gemm.toml -j 4`` was not made. Global route after
the clock tree does not converge (``runs/shingle_gemm_route.rst``), and every
check that reads the layout, its netlist or its parasitics would fail for want
of ``6_final.odb``. The tile's own sign-off report was not yet written while
this run was made.

What ran is the part that needs no layout, on the netlist synthesised against
the routed tile's views:

.. code-block:: text

   $ signoff run signoff/shingle_gemm.toml --only lock,design,size -j 4
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 25 s
           note: cells inside gemm_tile are not counted
   PASS  design       14 of 14 items passed, 26 s
   figures: synth_cells=17281
   SIGNOFF PARTIAL shingle_gemm (not signed off): 3 passed

Configuration
-------------

``signoff/shingle_gemm.toml`` now holds what the full run needs. The clock
crossings are listed by their source registers.

=============  ==============================================================  ===================
scheme         sources                                                         direction
=============  ==============================================================  ===================
synchroniser   u_reg_block/start_req, u_reg_block/status_ack                   clk_reg to clk_core
synchroniser   u_start_bridge/start_ack, u_status_bridge/status_req,           clk_core to clk_reg
               u_status_bridge/in_reset
qualified      u_reg_block/start_shape, start_passes, start_lane_en            clk_reg to clk_core
qualified      u_status_bridge/status_word                                     clk_core to clk_reg
reset          rst_core_n, rst_reg_n (functional mode)                         port to its domain
=============  ==============================================================  ===================

The supply is fed at the pads of each rail, which sit on that rail's M9 straps
at 30 um pitch, the VSS rows 15 um below the VDD rows. Each pad feeds five
points along 12 um of its strap, 775 points for VDD and 768 for VSS. The scan
ports are listed under ``[[inserted]]`` with ``scan_en`` held at 0. The
``[files]`` paths take the results folder from ``[vars]``, so a run of the flow
in another folder can be judged with ``-D results=...``.

Open rows
---------

``signoff/pending`` holds the misses known from the flow, with the flow's
figures: routing (no routed database), setup on the ``rst_core_n`` bound, hold
on scan hops and the clock latency. They are expected to show in the checks of
the same names once a routed database exists. None of the crossings, power,
drop, DRC or LVS settings above has been judged by a run yet.
