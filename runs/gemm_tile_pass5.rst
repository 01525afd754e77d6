Tile fifth pass: faster clock tree and a slew margin
====================================================

Runs: the tile flow at 4 threads from synthesis, the split ECO and a full
``signoff run`` on commit bbd367d with a patch applied, in a separate checkout,
while the flow of record still rebuilt the fourth pass
(``runs/gemm_tile_pass4.rst``), against whose views the top's fifth pass was
built. The patch (applied at 42a7d33) carries variant G of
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

Adopted
-------

The patch became the flow of record at 42a7d33 (it applied without change; the
tile's flow files had not changed since bbd367d), and the databases of the run
above stand for it. ``signoff run signoff/gemm_tile.toml --record -j 4`` in
the repository's own checkout on that commit gave the same figures and SIGNOFF
PASS with 28 checks (``record`` is not applicable in a recording run) in
46 minutes, and wrote them to ``runs/signoff.csv``.

The views for the top (``make tile-views TILE_VARIANT=split``, one corner a
session, sign-off's parasitics) give the registers' mean clock latency, which
the top balances its own registers against:

========  ============  ============
corner    fourth pass   fifth pass
========  ============  ============
SS        218.2 ps      153.0 ps
TT        168.0 ps      124.5 ps
FF        140.0 ps      110.2 ps
========  ============  ============

The flat timing, scan shift and SLVT share of this tile run with the top's
next full pass. ``make clock-layers`` still fails at the tile, as above.

Rebuilt from an empty build folder
----------------------------------

On a new machine with an empty ``build/``, the tile was rebuilt by the make
targets that ``make signoff`` runs, at commit 65c2e45 (the flow of 42a7d33;
the tile's flow files unchanged since), at 4 threads, with a second 4-thread
route of the tile beside it (``runs/clock_layers_cause.rst``):

===================================================  ========
stage                                                time
===================================================  ========
``make tile-synth``                                  1:46
``make tile-floorplan``                              1:32
``make tile-place``                                  6:17
``make tile-cts``                                    3:42
``make tile-route``                                  1:11:26
``make tile-final``                                  3:24
``make tile-eco-split``                              50:32
sign-off's parasitics alone (``--only parasitics``)  2:12
``make tile-views TILE_VARIANT=split``               2:39
``signoff run signoff/gemm_tile.toml -j 4``          34:00
===================================================  ========

The database came out the same: the views' mean register latency is again
153.0, 124.5 and 110.2 ps, ``make clock-layers`` again reports 8 of 54 trunk
nets off (90.2%), and the sign-off run gave SIGNOFF PASS with 29 checks, its
``record`` check passing 16 of 16 figures against ``runs/signoff.csv``
(setup +62.9 ps, hold +11.5 ps, cell area 5,105.5 um², wire 140,180 um).
The parasitics of the run of the ``parasitics`` check alone, which the views
read, equal those of the whole run but for the date in the header.
