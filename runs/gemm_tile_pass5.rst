Tile fifth pass: faster clock tree and a slew margin, outside the flow of record
==================================================================================

Runs: the tile flow at 4 threads from synthesis, the split ECO and a full
``signoff run`` on commit bbd367d with ``runs/gemm_tile_pass5.patch`` applied,
in a separate checkout, so that the flow of record still rebuilds the signed-off
fourth pass (``runs/gemm_tile_pass4.rst``), against whose views the top's fifth
pass was built. The patch carries variant G of
``runs/gemm_tile_clock_insertion.rst`` (SLVT tree buffers, the six clock gates
as ICGx4 SLVT, the gate tree's level removed and the root-fed gates beside the
root, ``clock_trim.tcl``) and the split ECO's target at 54 ps, a tenth under
the 60 ps limit. Times: flow 98 minutes, split ECO 52 minutes, sign-off
31 minutes at 4 jobs.

Result
------

SIGNOFF PASS, 29 checks passed (27 in the fourth pass, which had no fault or
goal entries yet):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 1490 s
   PASS  slack        36 of 36 items passed, 926 s
   PASS  electrical   13 of 13 items passed, 924 s
   SIGNOFF PASS gemm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================================  ==============  ==============
sign-off figure                         fourth pass     fifth pass
======================================  ==============  ==============
clock insertion at SS, TT, FF           249, 180, 147   181, 137, 117
clock skew                              52.6 ps         33.1 ps
clock slew at TT                        20.4 ps         26.4 ps
setup at SS                             +43.1 ps        +62.9 ps
hold at FF                              +11.8 ps        +11.5 ps
worst data slew at SS                   59.2 ps         58.0 ps (the tree root's input, a clock pin)
placed cells                            41,120          40,200
utilisation                             57.3%           56.8%
static drop                             0.40%           0.40%
======================================  ==============  ==============

The insertion is 27% lower and still above the plan's 150 ps. The split ECO
buffered three data nets at the 54 ps target, so no data net is within a
tenth of the limit. ``make clock-layers`` on the routed database still fails
(8 of 54 trunk nets off M5 and M6, 90.2% of the trunk wire on them, against 9
of 58 and 87.4%), since the guide fix of ``runs/clock_layers_cause.rst`` is
not part of this flow.

Not done: the tile's views for the top were not written from this database,
so the top has not been built or balanced on it, and the flat timing, scan
shift and SLVT share of this tile were not run. The flow of record is
unchanged; adopting the patch means building the top again on the new views.
