Tile sign-off of the second pass
================================

Run: ``signoff run signoff/gemm_tile.toml -j 4 --out build/signoff/gemm_tile``
on the routed base variant of ``runs/gemm_tile_route.rst``, every check in
both modes and at every corner, without ``--record``.

Port budgets
------------

The shift-mode default entry of ``[[timing.port]]`` now carries the
``scan_out`` budget of 3.0 ns (60% of the half period after the lock-up
latch opens), and named entries hold ``drain_data*`` and ``bank_ready`` to
the full 6.0 ns. Inputs keep 6.0 ns, and the functional entry is unchanged.
The shift SDC already set these delays, and the ``sdc`` check passed (22 of
22).

Base variant
------------

The verdict is ``SIGNOFF FAIL``, with 23 checks passed and ir, slack, clocks
and electrical failed, and record open. The drop, the clock pin slews and the
port buffers now pass. Three of the failures are only rows of
``signoff/pending`` under which nothing fails any more.

.. code-block:: text

   FAIL  electrical   7 of 14 items passed, 412 s
           fail pending/port_buffers: nothing fails under the pending row gemm_tile:electrical:port_buffers: remove the row
           fail slew/func/SS: 28 pins over; worst scan_out[0] 0.1332 ns (at most 0.06), scan_out[1] 0.1065 ns (at most 0.06)
   FAIL  slack        33 of 36 items passed, 413 s
           fail hold/shift/SS: -0.044365 ns (at least 0), scan_in[1] to act_buffer/buffer[0].sram/write_data_q[25]$_DFF_P_/SI; 4 of 9870 endpoints miss, by 0.1546 ns in all
   FAIL  clocks       10 of 11 items passed, 1114 s
           fail pending/slew/*: nothing fails under the pending row gemm_tile:clocks:slew/*: remove the row
   FAIL  ir           2 of 3 items passed, 1686 s
           fail pending/drop/*: nothing fails under the pending row gemm_tile:ir:drop/*: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL gemm_tile (not signed off): 23 passed; failed: ir, slack, clocks, electrical; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The 28 slews at SS are the ``scan_out`` nets (up to 133 ps over 85 um of
thin wire from the chain end to the pin), 22 pins of one net in bank 1 (up to
67 ps) and three inputs of register-tree leaf buffers on the branch that also
feeds the memory buffer of bank 1, set 1 (up to 64 ps). The four shift hold
misses are the hops from ``scan_in`` to the first flops, which the functional
SDC leaves untimed in the flow.

=========================  ===========  ===========  ===========
slack, ns                  SS           TT           FF
=========================  ===========  ===========  ===========
setup, func                +0.025       +0.234       +0.299
hold, func                 +0.026       +0.019       +0.011
output setup, shift        +1.804       +1.850       +1.868
hold, shift                −0.044       −0.029       −0.027
=========================  ===========  ===========  ===========

=================================  ======================
figure                             base variant
=================================  ======================
IR drop VDD / VSS                  0.392% / 0.345%
clock latency SS / TT / FF         252.6 / 183.2 / 149.3 ps
clock skew                         62.9 ps
clock pin slew, TT                 22.9 ps (at most 40)
port register skew, func SS        11.5 ps (at most 62.5)
utilisation                        57.3%
power                              60.2 mW
=================================  ======================

Open items
----------

The base variant is the database of this pass that sign-off judged in full,
and the views for the top were written from it (``make tile-views``).
``signoff/gemm_tile.toml`` points at it. The ``eco`` variant (``make
tile-eco``) repairs the slews and the shift hold hops, but its detailed
routing stopped twice with DRT-1231 on one pin, so it has not been judged. Before routing, on the routed parasitics
of the base variant, its repairs read functional hold at +8.0 ps and setup at
+1.7 ps at SS.

The rows of ``signoff/pending`` for the port buffers, the clock pin slews and
the drop no longer match a failure and must be removed. The slew row must
name the new figures, and the shift hold misses need a row of their own.
``runs/signoff.csv`` still has no row for the tile, since ``--record`` was not
used.

Not run here: flat timing with the top, which waits for the top's routed
database.

Recorded run
------------

Run: ``signoff run signoff/gemm_tile.toml --record -j 4 --out
build/signoff/gemm_tile_record`` on the same base database at commit 71bf5ef,
with the three rows that no longer fail taken out of ``signoff/pending``. It
wrote the tile's 14 figures to ``runs/signoff.csv``. Every check but record
passed or was open, and record failed only because its own pending row was
still listed, which is now removed. With the pending rows as committed, the
remaining misses are the scan_out slew and the four shift hold paths.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 581 s
   OPEN  slack        33 of 36 items passed, 582 s
   PASS  ir           2 of 2 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1666 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row gemm_tile:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gemm_tile (not signed off): 25 passed; failed: record; open: slack, electrical
