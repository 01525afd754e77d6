=========================================
make signoff from an empty build folder
=========================================

Started at commit 02f48cf on a new machine whose build folder was empty, so
every database of both levels was rebuilt: the tile's flow, its split ECO,
its views, the top's flow and its ECO, then ``signoff run`` at each level
and every own check (``scripts/signoff_all.sh``). The tile's flow ran at 12
threads for the first time (4 before; it runs alone on the machine), the
top's at its pinned 12. Scripts that no stage's fingerprint or stamp reads
changed while it ran: the hand-off view script (2bc3a16), whose stage is
the last.

Stage times (``build/signoff_all/times.log``)
---------------------------------------------

::

   stage                      result   time
   tile-synth                 passed   0:01:15
   tile-floorplan             passed   0:01:01
   tile-place                 passed   0:05:51
   tile-cts                   passed   0:01:47
   tile-route                 passed   0:14:18
   tile-final                 passed   0:02:03
   tile-eco-split             passed   0:08:51
   tile-rc                    passed   0:00:49
   tile-views                 passed   0:01:02
   top-synth                  passed   0:00:41
   top-floorplan              passed   0:01:10
   top-place                  passed   0:04:30
   top-cts                    passed   0:04:31
   top-route                  passed   0:48:34
   top-final                  passed   0:03:47
   top-eco                    passed   0:58:42
   tile-signoff               passed   0:11:47
   top-signoff                passed   0:27:45
   scan-shift-gemm_tile       passed   0:00:49
   clock-layers-gemm_tile     FAILED   0:00:00
   scan-shift-shingle_gemm    passed   0:05:00
   clock-layers-shingle_gemm  FAILED   0:00:01
   flat-timing                FAILED   0:02:53
   slvt-share                 passed   0:00:03
   grade-present              passed   0:00:00
   reset-xcheck               passed   0:00:01
   check-floorplan            passed   0:00:01
   grade-report               passed   0:00:00
   handoff                    FAILED   0:01:48
   gemm_tile verdict: PASS
   shingle_gemm verdict: OPEN
   total 3 h 17 min, 4 stages failed or skipped

The tile's sign-off runs beside the top's flow, so its time is not on the
critical path. The whole run took 3 h 17 min against the six hours that a
release run may take. The tile's part (flow, ECO, views) took 37 min at 12
threads; the fifth pass's flow and ECO had taken 98 and 52 min at 4. The
longest stages are the top's detailed route (48 min) and its ECO (59 min,
most of it the ECO's own detailed route).

What it rebuilt
---------------

Both levels came out as before, figure for figure:

* Tile: SIGNOFF PASS, 29 checks; setup +62.9 ps at SS, hold +37.3 ps at SS
  and +11.5 ps at FF, cell area 5,105.48 um2, utilisation 56.8%, IR 0.40%,
  clock insertion 181.3 ps at SS, 3 slew splits in its ECO. The same as the
  fifth pass at 4 threads, so the tile's result does not depend on the
  thread count here.
* Top: the base route repeated the eleventh pass's trial B iteration by
  iteration (21,408 violations after iteration 0, 0 after 21; 646,344 um of
  global route wire). The ECO again placed 204 slew splits and 484 new
  cells, and its route again reached 0. Sign-off: SIGNOFF OPEN, 29 passed;
  setup +4.2 ps at SS, hold −0.087 ps at SS on
  ``u_result_gearbox/held[46]`` in both modes (+4.3 ps FF, +12.1 ps TT),
  242 slew pins at SS (worst 145.4 ps), IR 1.26%, power 539.0 mW, cell area
  5,830.72 um2, clock slew 36.1 ps at TT.
* Own checks: scan shift 8 of 8 (tile) and 9 of 9 (top), SLVT share, reset
  four-state check, floorplan rules and grade presence pass; flat timing
  (spread 133.5 ps at SS, boundary skew −179.9 ps in shift) and clock layers
  (9 of 54 tile trunks, 36 of 313 top trunks) fail with the eleventh pass's
  figures.
* The hand-off stage failed at the top's slow view; the cause was the new
  endpoint comparison, not the views (``runs/handoff_views.rst``). With the
  comparison fixed (cf15fb7), ``make handoff`` on this run's databases
  passed with all 27 files.

``signoff run --release`` on this run's databases: the tile gave SIGNOFF PASS
with release true (``--out build/signoff/gemm_tile_release``, -j 3). The
top's gave SIGNOFF FAIL (29 passed; slack and electrical fail, since a
release run counts no pending row), ``--out build/signoff/shingle_gemm_release``,
-j 8.

Hold pass on the routed ECO database (trial)
--------------------------------------------

``flow/shingle_gemm/eco_hold.tcl``, run by hand on this run's ECO database
as the variant ``eco_hold`` at 4 threads (not part of ``make signoff``). It
reads sign-off's parasitics of the ECO database, and gives every endpoint
within 2 ps of a hold miss, in either mode and at either corner under that
corner's own derates, one BUFx2 (regular Vt) in front of its pin where the
endpoint's setup slack at SS is at least 30 ps. Its lines::

   eco_hold before: func slow -0.087 ps (1 endpoints below 0); shift slow 2.577 ps (0 endpoints below 0); func fast 4.297 ps (0 endpoints below 0); shift fast 4.728 ps (0 endpoints below 0); setup 4.2 ps slow, 376.7 ps fast
   eco_hold: 4 endpoints within 2.0 ps of a hold miss
   eco_hold: u_result_gearbox/held[46]$_DFF_P_/D at -0.087 ps hold (func mode, slow corner), 861.8 ps setup, gets eco_post_hold_0
   eco_hold: u_result_gearbox/held[33]$_DFF_P_/D at 1.703 ps hold (func mode, slow corner), 852.2 ps setup, gets eco_post_hold_1
   eco_hold: u_result_gearbox/held[21]$_DFF_P_/D at 1.740 ps hold (func mode, slow corner), 859.5 ps setup, gets eco_post_hold_2
   eco_hold: u_result_gearbox/held[53]$_DFF_P_/D at 1.761 ps hold (func mode, slow corner), 860.2 ps setup, gets eco_post_hold_3
   eco_hold: 4 hold buffers, 0 endpoints left for want of setup room, 4 new and 0 moved or resized cells, 8 nets lose their wires

The incremental route of the 8 nets started from 42 violations and ended
with 0 after iteration 2 (10 min of detailed route at 4 threads; the script
took 20 min, with the report and GDS steps 23 min). Its own figures on the
flow's extraction afterwards: hold func 5.463 ps at SS, shift 2.577 ps, FF
4.297 and 4.728 ps, setup 4.2 ps.

Sign-off's parasitics, slack and electrical checks on the trial database
(``signoff run signoff/shingle_gemm.toml -D results=.../eco_hold --only
parasitics,slack,electrical -j 3``): every timing item passed, hold +5.46 ps
at SS in both modes, +12.1 ps at TT, +4.30 ps at FF; setup +4.24 ps at SS.
The check failed only on the pending hold row, with nothing left under it
("remove the row"). Electrical is unchanged: 242 slew pins at SS, worst
145.4 ps, since the pass touches only hold. The whole trial, sign-off
included, took 25 min.

Not adopted yet: ``make signoff`` and the top's sign-off configuration still
read the ECO database, and the pending hold row stays for it. Adopting the
pass means a stage after the top's ECO (its make target changes the top's
fingerprint, so the next ``make signoff`` rebuilds the top) and the
configuration reading the variant ``eco_hold``.
