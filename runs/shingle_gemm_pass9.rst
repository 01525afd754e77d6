Rebuild from an empty build folder and the top's ninth pass to global route
===========================================================================

Runs at commit 9f01c63 with the flow changes below, from an empty build
folder: the tile's stages of ``make signoff`` by hand in its order (tile flow
at 4 threads, split ECO, sign-off's parasitics, views one corner a session,
sign-off at 4 jobs), then the top from synthesis to global route at 12
threads (``make shingle_gemm-step`` with ``SHINGLE_GEMM_TILE_VIEW=tile
TILE_VARIANT=split``). The top was not routed in detail: this pass stops at
global route, and the top's signed figures stay the eighth pass's.

Tile, rebuilt
-------------

``signoff run signoff/gemm_tile.toml -j 4`` on the rebuilt split variant:
``SIGNOFF PASS gemm_tile: 29 passed``, setup +62.9 ps, hold +11.5 ps at FF,
the same figures as the fifth pass's record, so the tile flow repeats at its
pinned thread count.

Times by stage (wall clock):

===============================  ==========
stage                            time
===============================  ==========
synthesis                        2 min 49 s
floorplan                        2 min 3 s
placement                        9 min 10 s
clock tree                       3 min 43 s
route (detailed route 68 min)    80 min 33 s
final                            4 min 7 s
split ECO                        46 min 44 s
sign-off's parasitics alone      1 min 56 s
views, three corners             2 min 20 s
sign-off, 4 jobs (beside views)  28 min 16 s
===============================  ==========

The tile's detailed route, at the pinned 4 threads, is more than half of the
tile's time (six iterations, 950 violations after the first); the split
ECO's own detailed route takes most of its 47 minutes. Together they put the
tile's part of ``make signoff`` at about 2 h 33 min before the top can start.
A higher thread count would change the tile's database, which is signed off
at 4; it has not been tried.

Flow changes of this pass
-------------------------

==========================================  ==============================================
change                                      cause in the eighth pass
==========================================  ==============================================
the scan-enable repair of the resize step   96 of the 418 nets over the slew limit at
names the don't-use list without SDF*       global route were driven by HB1xp67 repeaters
(``SCAN_ENABLE_DONT_USE_CELLS``)            of that repair, which named no list; with
                                            SDF* named, the scan flops could not size
                                            (the read-pointer chain)
a repair of slew and capacitance after      246 of those 418 nets were driven by the HB
the tree step's hold repair, with the HB    cells of the hold repair (78 ps at 2.9 fF at
cells barred again (FLW-0476)               SS), left to the ECO's slew splits, which
                                            stall its incremental global route
detailed route and the ECO's route run to   capped at 20, the route still fell from 48
the flow's own end of 64 iterations         to 29 in its last two iterations
==========================================  ==============================================

Figures
-------

Top times: synthesis 71 s, floorplan 124 s, placement 8 min 22 s, clock tree
9 min 27 s, global route 6 min 56 s.

The clock tree step's hold repair placed 1,749 hold buffers (1,830 in the
eighth pass): 1,075 HB4xp67, 417 HB3xp67 and 257 BUFx2. The slew repair after
it added 1,175 buffers, most of them BUFx2 (1,031 of the three flavours).

The global-route database still holds 24 HB1xp67 cells (96 nets were
driven by HB1xp67 repeaters at the eighth pass's global route), so the
changed scan-enable repair did not take them all out, against what the
message of commit 5d43510 says; which step places the 24 has not been read.

Global route: no overflow after 4 extra iterations (5 in the eighth pass),
647,896 um of wire (647,831 um). The tile pins' clock arrivals at global
route lie within 548.5 and 552.8 ps against the target of 549.7 ps.

Not read on this pass: slack, slew and the corridor windows at global route,
and everything after it. The pass is to be routed and signed off next; the
number of slew pins left for the ECO stage is what decides whether its slew
splits can run.
