First run of make signoff from an empty build folder
====================================================

``make signoff`` was started at commit 58a8262 on an empty build folder. The
trial runs named below ran beside it at 3 to 6 threads. The tile's stages and
the top up to its clock tree ran on the flow of that commit; the ECO script
was changed by 4011493 (slew splits bounded) before any top stage began, and
by f630424 (route-report nets) while the top's detailed route ran, and the
top's sign-off configuration was pointed at the ECO's database by a50db4a. The
top's flow up to detailed route is the ninth pass's, so this run is the ninth
pass's configuration routed in detail. It was stopped at 22:30, 3 h 6 min into
the top's route step, with the detailed route in its 51st iteration, so the
top has no routed database, ECO or sign-off from it.

Times by stage
--------------

From ``build/signoff_all/times.log`` (wall clock, tile at 4 threads, top at
12, tile sign-off at 4 jobs beside the top's stages):

=========================  ==============  ===================================
stage                      time            ninth pass's rebuild
=========================  ==============  ===================================
tile synthesis             1 min 5 s       2 min 49 s
tile floorplan             1 min 10 s      2 min 3 s
tile placement             4 min 12 s      9 min 10 s
tile clock tree            2 min 4 s       3 min 43 s
tile route                 36 min 50 s     80 min 33 s
tile final                 2 min 7 s       4 min 7 s
tile split ECO             21 min 5 s      46 min 44 s
tile parasitics alone      58 s            1 min 56 s
tile views                 1 min 16 s      2 min 20 s
tile sign-off (beside)     15 min 51 s     28 min 16 s
top synthesis              55 s            71 s
top floorplan              1 min 21 s      2 min 4 s
top placement              9 min 40 s      8 min 22 s
top clock tree             5 min 13 s      9 min 27 s
top global route           3 min 36 s      6 min 56 s
top detailed route         3 h 2 min, cut  not run
=========================  ==============  ===================================

The tile's part took 70 minutes from the start to its views, against 2 h 33
min when the same stages were run by hand in the ninth pass; what made that
run slower was not traced. The tile's detailed route needed six iterations
(7,921, 950, 540, 16, 2, 2, 0) and the split ECO's route four (91, 49, 49, 0).

Tile
----

``signoff run signoff/gemm_tile.toml -j 4`` inside the run:
``SIGNOFF PASS gemm_tile: 29 passed``, setup +62.9 ps, hold +11.5 ps at FF,
140,180 um of wire, the same figures as the fifth and ninth passes.

Top up to global route
----------------------

The top's stages came out as in the ninth pass: 1,749 hold buffers (1,075
HB4xp67, 417 HB3xp67, 257 BUFx2), the tile pins' clock arrivals within 548.5
and 552.8 ps against 549.7 ps, no overflow after 4 extra iterations and
647,896 um of wire. On the global route's parasitics (the flow's report,
both corners loaded in one session):

.. code-block:: text

   worst slack max -4.84          (u_reg_block/reg_rdata[12] to u_drain_controller/bank_flag[0][7])
   hold -27.19                    (into u_act_distributor/load_buf, fast corner)
   max slew: 98 pins over 60 ps   (worst wire81759/A 103.6 ps; 892 in the eighth pass)

With the ninth pass's changes (the slew repair after the tree step's hold
repair, the scan-enable repair's list) the pins over the limit fell from 892
to 98 by the flow's estimate. The north corridor's busiest cut
is at 78% (530 nets), as before.

Detailed route
--------------

At 12 threads:

============  ===========  ===========
iteration     violations   eighth
============  ===========  ===========
0             23,176       21,883
1             7,978        7,761
3             2,280        1,953
5             1,242        956
8             793          640
10            437          377
13            83           68
15            65           62
17            9            75
19            6            48
20            5            29
22 to 50      3 or 4       capped at 20
============  ===========  ===========

The first 22 iterations took about 70 minutes. The router then held 3 or 4
markers for every later iteration, all but one within 0.3 um of x = 362.7 um,
y = 141.6 to 143.9 um (the second stage copy 1's west end), where an M5
strap's via stack from the M2 rails lands its M3 and M4 pads among the
broadcast's wires. After iteration 22 they were three M4 shorts against VDD
and VSS there and one M3 spacing at x = 162.9 um; after iteration 45, shorts
on M2 and M4 between broadcast nets (``tile_bc_data[161]``, ``[164]``,
``[188]``) and one M4 short against VDD, all at x = 362.6 to 362.9 um. From
iteration 22 the router turns to its guide and stubborn-tile iterations, some
of which run on one thread for up to 22 minutes (iteration 43: 21 min 37 s),
and the 51st, a guide-tile iteration on one thread, had run for over 30
minutes when the run was stopped. The route step had then taken 3 h 6 min of
which about 2 h went to the last 3 or 4 markers. The eighth pass's markers at
sign-off lay at the same spot (M4.AUX.3 and M4.S.1 at x = 362.6 um).

The supply shapes there, read on the global-route database: a VSS M5 strap at
x = 362.58 to 362.70 um and a VDD strap at 362.77 to 362.89 um, 72 nm apart,
each joined to every M2 rail of its net by a via stack, so that M3 and M4 pads
of alternating nets stand every 0.27 um up the corridor's height along a 0.3
um column. The same pair repeats every 5.4 um along both corridors, and a
horizontal M4 wire that crosses it must pass between its pads. Where the
broadcast's wires converge on the second stage copy 1's west end, one such
column is where the router gives up. A wider M5 pitch over the corridors, or
via stacks on every second rail there, would halve those pads; neither has
been tried.

Changes that this run led to
----------------------------

Committed after the top's stages had passed them, and therefore not part of
this run up to detailed route:

- The scan-net repair that ``pre_cts.tcl`` runs ahead of the tree step's
  don't-use list placed the HB1xp67 repeaters (traced on the stage databases
  of a trial run: none in ``3_place.odb``, 244 HB1xp67 and one HB2xp67 in
  ``4_1_cts_attached.odb``). Naming the list there (SDF* left free) removed them but changed the later
  hold repair to BUFx2 and HB4xp67 alone (2,587 hold buffers against 2,392 on
  the same trial placement), and taking the list off again after the repair
  gave the same 2,587. The repeaters are therefore swapped to BUFx2 after the
  repair (e051cad): 245 swapped, and the hold repair came out as before
  (2,392, with HB3xp67).
- Leaves of at most 24 sinks in the top's tree were tried (acb07ad) and
  taken back (ff3985c). Clustered by the buffer's capacitance, leaves take up
  to 39 sinks over 20 to 36 um of the corridor, where sign-off read 45.3 ps
  of clock slew at TT in the eighth pass. With the limit the leaves held at
  most 25 loads, but the clustering left one leaf of 14 sinks, the drain
  controller's ``report_set[6]`` among them, spread over 42.9 by 33.5 um of
  the top region (see the trial below).
- The ECO splits only the worst 300 nets over the slew target (4011493), and
  the signal nets that the flow's route report names lose their wires in the
  ECO, so that its route lays them afresh (f630424).
- ``make signoff`` removes a level's build folder when a file that its
  results rest on has changed (82817f7): the flow's hook scripts are no
  prerequisites of its make targets, so a kept folder would have passed the
  changes above unseen.

The trials up to the tree step ran against the tile's tree-step views
(``SHINGLE_GEMM_TILE_VIEW=cts``) at 3 to 6 threads, so their figures compare
with one another and not with this run's. One more trial took commit 82817f7
(the swap and the 24-sink leaves) from synthesis to global route on this
run's tile views, at 4 threads against this run's 12:

====================================  ==============  ==============
at global route (flow's estimates)    this run        trial
====================================  ==============  ==============
HB repeaters swapped before the tree  none            238
hold buffers                          1,749           1,812
setup, worst                          −4.8 ps         +19.2 ps
hold, worst (both corners loaded)     −27.2 ps        −37.3 ps
pins over the data slew limit         98              91
overflow iterations                   4               3
clock slew at SS, broadcast stages    36.3 ps         34.6 ps
clock slew at SS, worst register      52.9 ps         76.9 ps
====================================  ==============  ==============

The clock slews were read on global-route parasitics with the slow corner
loaded (18 and 17 register clock pins over 40 ps at SS). The worst register
of the trial is the drain controller's leaf above, which is why the leaf
limit was taken back; the swap stays.

Not run
-------

The top's final step, ECO, sign-off and the own checks on a new top
database, the grade tables and the hand-off from this run. The top's signed
figures stay the eighth pass's.
