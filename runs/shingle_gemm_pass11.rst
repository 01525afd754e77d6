Eleventh pass: the supply via columns where the top's detailed route stalls
===========================================================================

The tenth pass's detailed route held 3 or 4 markers for 30 iterations beside
one M5 strap pair in the north corridor (``runs/shingle_gemm_pass10.rst``).
This pass tries two changes to the top's grid there, each through detailed
route. The tile is not changed.

Trial A: the straps of a pair 2.7 um apart (commit 7044e68)
-----------------------------------------------------------

Cause read on the tenth pass: the VSS and VDD M5 straps of a pair stand 72 nm
apart and each is joined to every M2 rail of its net by a via stack, so that
M3 and M4 pads of the two nets alternate every 0.27 um up one 0.3 um column.
The change set the VDD strap half a pitch (2.7 um) from the VSS strap, so
that each column carries pads every 0.54 um with a free M4 row between.

``make signoff`` was started at commit 409dac9 (this change and the ECO's
sign-off parasitics, below) on the tenth pass's tile build, whose inputs had
not changed since it was made (its content fingerprint was written by hand
for that reason, from the script's own function). Times (wall clock, tile at
4 threads, top at 12, tile sign-off at 4 jobs beside the top):

=========================  ==============
stage                      time
=========================  ==============
tile flow to final         up to date
tile split ECO             19 min 53 s
tile parasitics alone      52 s
tile views                 1 min 15 s
tile sign-off (beside)     14 min 10 s
top synthesis              46 s
top floorplan              1 min 23 s
top placement              4 min 57 s
top clock tree             5 min 13 s
top global route           about 4 min
top detailed route         about 68 min to iteration 26, stopped
=========================  ==============

The tile's sign-off gave ``SIGNOFF PASS gemm_tile: 29 passed``, with the
same figures as before (setup +62.9 ps, hold +11.5 ps at FF, clock slew
26.4 ps, drop 0.40%). The top's global route had no overflow and 647,195 um
of wire; the flow's estimate read setup −0.83 ps and 99 pins over the slew
limit (−4.84 ps and 98 on the tenth pass).

Detailed route, violations after each iteration:

============  ===========  ===========
iteration     trial A      tenth pass
============  ===========  ===========
0             23,611       23,176
1             8,019        7,978
3             1,704        2,280
5             1,172        1,242
10            329          437
13            84           83
15            78           65
17            78           9
19            41           6
20            28           5
22            15           3 or 4
23 to 26      4            3 or 4
============  ===========  ===========

Where the markers stood, from the router's reports every fifth iteration:

- 13 M5 spacing markers at the north and south edges (y = 0.47 and 151.2 um,
  x = 6.3 to 38.6 um), between the stream pins and the VSS straps' ends, from
  iteration 5 to 15; cleared by iteration 20. The pins stood 36 nm from the
  VSS straps. The strap keep-outs of ``pins.tcl`` had never acted: the
  floorplan step places the pins before the grid exists, so the keep-outs
  found no straps, and with the tenth pass's pairs each such pin stood
  between a VSS strap (36 nm) and a VDD strap (12 nm).
- At x = 362.6 um, the tenth pass's spot, 2 markers at iteration 15 and 20
  (M3 against the VSS strap), none from iteration 25.
- At the first broadcast stage's east end, 62 at iteration 15, 25 at 20 and
  all 4 from iteration 23 on: M2 shorts and an M4 spacing to VDD at x = 126.6
  to 127.7 um, y = 140.4 to 143.4 um, beside the VDD strap that the change
  had moved to x = 127.74 um (M3 spacing markers against that strap at
  iteration 20 as well).

So the route again stalls beside a strap column at the busiest spot of the
north corridor; moving a strap moved the stall. The run was stopped in
iteration 26, 68 minutes into detailed route, and gave no database.

Trial B: every second pair without rail stacks in the corridors (commit ce43116)
--------------------------------------------------------------------------------

The pair is 72 nm apart again. ``flow/shingle_gemm/corridor_vias.tcl``, in
the grid's hook, takes out the cuts of the M2 to M5 via stacks of every
second pair in the two corridors (the odd pairs counted from the first pair
east of the top region, at x = 49.38 um; 18,240 cuts on 80 pairs, 19,413
kept), so that the corridor rails are fed every 10.8 um. The two spots where
the route had stalled, the pairs at x = 125 and 362.6 um, are even pairs
(the 14th and 58th) and keep their stacks; the pairs 5.4 um either side of
them lost theirs. (The commit's message says the opposite, counting from the
west edge; the script counts from x = 49.38 um.) Only the cuts went: the
stacks' M3 and M4 pads stayed on the odd pairs through the route, and the
final report's supply check then stopped on 6,080 of them as unconnected
shapes (PSM-0069). They are removed in the final step's hook before that
check (commit after ce43116), which keeps the route below; removing them
with the cuts would change the route and has not been run. The stream pins
are placed again once the
grid exists, so that the keep-outs see the straps: ``res_data[16]`` moved
from 6.336 to 6.912 um, 0.42 um from the nearest strap.

The top was rebuilt from synthesis at 12 threads on the same tile views
(``make shingle_gemm-route SHINGLE_GEMM_TILE_VIEW=tile TILE_VARIANT=split``).
Times (wall clock, 12 threads): synthesis to the grid 1 min 54 s, placement
4 min 30 s, clock tree 5 min 2 s (1,710 hold buffers; 1,747 in trial A),
global route about 4 min (3 overflow iterations, no overflow left, 646,344
um; the flow's estimate read setup −4.71 ps and 96 pins over the slew
limit), detailed route 48 min 2 s.

The corridor cuts are as before (north 1 at 78%, 533 nets). Detailed route,
violations after each iteration:

============  ===========  ===========  ===========
iteration     trial B      trial A      tenth pass
============  ===========  ===========  ===========
0             21,408       23,611       23,176
1             6,928        8,019        7,978
3             1,582        1,704        2,280
5             756          1,172        1,242
10            216          329          437
13            114          84           83
14            40           77           \-
15            28           78           65
17            18           78           9
19            3            41           6
20            0            28           5
============  ===========  ===========  ===========

At iteration 10 the 216 markers stood in the two spots as before (130 near
x = 360 um, 59 near x = 120 um, 17 near x = 340 um), and the router then
cleared them: the top's detailed route ended with 0 violations after 21
iterations, for the first time, with 589,704 um of wire and 481,668 vias.
Why the spots cleared while their own pairs kept their stacks was not
traced further; the cuts that went from the neighbouring pairs free the
vias' spacing there (V2 to V4 cut spacing and the M3 and M4 end-of-line
rules around each cut), and one run of each configuration does not separate
that from the router's own variation.

Pictures of the routed strip and its clock wiring (``runs/img/``) were made
from this database by ``make shingle_gemm-images``.

ECO stage on trial B
--------------------

``make shingle_gemm-eco SHINGLE_GEMM_TILE_VIEW=tile TILE_VARIANT=split`` at
commit 879cec6. Sign-off's parasitics check alone on the base database took
117 s, and the ECO read its extraction with no routed net left unannotated:

.. code-block:: text

   eco_timing before, build/signoff/shingle_gemm_rc/parasitics: setup -31.5 / 380.8 ps, hold -10.3 / -35.3 ps (slow / fast), 116 data nets over 60 ps at slow, worst 127.0 ps
   eco_timing: 460 nets over the slew target, the worst 300 split
   Inserted 1060 hold buffers.
   Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
   eco_timing: 275 slew splits, 0 hold buffers by pin, 1335 new and 8 moved or resized cells, 2661 nets lose their wires
   eco_timing: detailed route stopped (DRT-1231), 33316 nets of 31805 cells lose their wires

(25 of the 300 nets are scan links and scan-enable tree nets, which are
dont_touch and were left alone.) The first detailed route fell from 4,853 to
1,162 violations and then stopped on DRT-1231 (``Pin
u_broadcast/gen_first\[1\].u_stage/data_out\[131\]$_DFF_P_/D does not have
access point``). The error that the script caught held only the code, so it
named no cell, and the script's fallback freed the wires of every cell
within 5 um of a new cell: 31,805 cells, most of the top. The retry started
from 24,509 violations. The retry's detailed route came down to 1,337
violations by its eleventh iteration (1,408 at the ninth), against 216 at
the tenth iteration of the base route, and was stopped there as not
converging.

The script then reads the pin from the router's line in the step's log
(commit after 879cec6), and the stage was run again at that commit. The ECO
came out the same up to the first route (same figures, 1,060 hold buffers,
275 splits, 4,853 and 1,162 violations), and on DRT-1231 at the same pin the
retry freed the wires of 5 nets of that one cell.
The retry's route started from 5,954 violations and stood at 1,269, 1,191,
1,148 and 1,145 after its sixth, eighth, tenth and eleventh iterations, and
was stopped there as not converging. The ECO's route writes its marker
report only at its end, so where those markers stood was not read; the
ECO's database of this pass is not adopted, and the top's sign-off
configuration reads the base database again (below).

Sign-off of the base database
-----------------------------

``signoff run signoff/shingle_gemm.toml -j 3 -D
results=build/flow/shingle_gemm/results/asap7/shingle_gemm/base --out
build/signoff/shingle_gemm_base``, started at commit ce43116 beside the ECO,
on the database whose final step is that of 879cec6. Its checks as they
reported (the pending rows were still the eighth pass's, so routing, LVS,
clocks and ir failed only on rows that nothing fails under):

.. code-block:: text

   FAIL  routing      5 of 6 items passed      fail pending/*: nothing fails under the pending row shingle_gemm:routing: remove the row
   FAIL  lvs          7 of 8 items passed      fail pending/*: nothing fails under the pending row shingle_gemm:lvs: remove the row
   FAIL  clocks       16 of 17 items passed    fail pending/slew/*: nothing fails under the pending row shingle_gemm:clocks:slew/*: remove the row
   FAIL  ir           2 of 3 items passed      fail pending/*: nothing fails under the pending row shingle_gemm:ir: remove the row
   fail setup/func/SS: -0.031472 ns, gen_south_first[1].u_stage/control_out[2]$_SDFF_PP0_/QN to u_drain_controller/bank_flag[0][5]$_SDFF_PP0_/D; 6 of 13475 endpoints miss
   fail hold/func/SS: -0.010297 ns, gen_chain[0].u_stage/chain_out[52]$_DFF_P_/QN to u_result_gearbox/held[52]$_DFF_P_/D; 8 of 13468 endpoints miss
   fail hold/func/FF: -0.013402 ns, u_weight_fifo/gen_macro[1].u_sram/read_q$_SDFF_PP0_/QN to u_weight_fifo/gen_macro[1].u_sram/macro/ren_in; 182 of 13468 endpoints miss
   fail hold/shift/TT: -0.003328 ns, scan_in[8] to u_reg_block/lane_en[9]$_SDFFE_PP1P_/SI; 1 of 13477 endpoints miss
   fail slew/func/SS: 223 pins over; worst hold79502/A 0.127 ns (at most 0.06)
   fail slew/func/TT: 29 pins over; worst hold79502/A 0.08005 ns
   fail slew/func/FF: 18 pins over; worst clk_trunk_17/A 0.06868 ns

Drop (ir logs): VDD 1.08% (worst in tile 6), VSS 1.26% (worst at FIFO
macro 0, 5.18 by 132.72 um); the eighth pass's VSS worst, 1.58% at the
north-west corner, is gone. That corner held the stream ports' input flops
and hold cells; with the stream pins placed clear of the straps they moved,
but which change lowered the drop was not traced. Bench, coverage, mutants,
gate-level simulation, equivalence, crossings, grid, placement, power and
the SDC checks passed.

DRC ran on 301 of the die's 1,504 windows (4,746 s at 3 jobs) and failed
only on the eighth pass's pending row: ``473665 markers lie in 17 rules that
stock blocks break too, and are not judged``, and no other class. The
verdict:

.. code-block:: text

   SIGNOFF FAIL shingle_gemm (not signed off): 23 passed; failed: routing, ir, drc, lvs, slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt
   fail setup_slack_ns: -0.031472, recorded as 9.5e-05 (within 0.025)

Figures: 18,195 synthesized cells, cell area 5,786.5 um2, 589,700 um of
wire, 538.8 mW, setup −31.5 ps, hold −13.4 ps. The pending rows were then
rewritten for this database (routing, LVS, clock slew, ir and DRC removed;
setup added; hold and slew updated) and the configuration reads it
(``[vars] results``). No ``--record`` run was made of it, so the record
check fails until one is. A run of the DRC check alone at 8 jobs, started
beside it, was stopped once this run's DRC had reported.

ECO, second form: hold by corner role, fewer cells
--------------------------------------------------

Where the first form's markers stood. The ECO now writes its route's
markers every second iteration (``5_eco_route_drc.rpt-<n>.rpt``). Rerun at
the first form's settings, its retry's route after iteration 4 held 1,269
markers, 387 of them in the 10 um square at (20, 140) by the west edge, 116
at (20, 90) and 67 at (20, 110) beside the weight FIFO macros, and 118 at
(120, 140) in the north corridor, where the base route had held its last
markers too. The new cells stood in the same places: 1,211 of the 1,335
went into fences, and the hold buffers crowded the FIFO macros' pins.

Cause of the cell count. The flow's constraints load the grade's derates of
the slow role (late clock 1.13), and a timing session holds one set of
derates for all its corners, so the ECO judged the fast corner's hold with a
1.13 late clock: it read -35.3 ps with 624 endpoints under its 10 ps margin,
where sign-off read -13.4 ps at FF. It also ran the functional constraints
only, which leave the scan ports out of timing, so the shift mode's miss at
``scan_in[8]`` was never seen.

Changes (``flow/shingle_gemm/eco_timing.tcl``):

#. Hold is repaired in each mode under the fast role's derates (the fast
   corner as sign-off judges it), and each endpoint still short at the slow
   corner under the slow role's derates gets one buffer by pin. The shift
   mode takes back the three exceptions that only the functional mode has
   (scan ports and tile chain outputs), and the script fails if
   ``scan_in[8]`` is then untimed. The figures before and after give each
   corner under its own role; before the edits they equal sign-off's
   (func -10.3 ps at SS, -13.4 ps at FF; shift -6.2 and -13.4 ps).
#. Hold buffers are taken from the regular threshold voltage only, which
   gives the most delay per cell; the margin is 4 ps, since the timing reads
   sign-off's extraction of the routed database (the flow's 10 ps is for
   estimates before routing).
#. The slew target is 5% under the limit (57 ps), not 10%: a split net falls
   far under it, and the margin is for the nets routed again beside it. Of
   the eleven splits that the 10% target put at the north corridor's
   crowded square (x = 105 to 145 um), five were on nets under the limit.

Run (``make shingle_gemm-eco``'s commands, 12 threads, from 05:30): 278
hold buffers in func and 1 in shift by the repair, 1 by pin at the slow
corner (``u_result_gearbox/held[52]``), 8 Vt changes for setup, 204 slew
splits; 484 new cells (420 in fences), 984 nets lost their wires. Detailed
route, no DRT-1231 this time: 2,296 violations after iteration 0, then 633,
462, 138, 106, 77, 57, 64, 64, 25, 25, 10, 10, 8, 8, 8, 2, 2, 2, 1, 1 and 0
after iteration 21 (46 min 40 s). The last markers stood at x = 126.4 to
126.7 um, y = 141 to 143 um, in the crowded square of the base route.

Figures after the route, on the flow's own extraction: setup +4.2 ps at the
slow corner, hold -0.1 ps (func, slow role) and +4.3 ps (func, fast role),
shift +2.6 and +4.7 ps; 102 data nets over 60 ps at SS, worst 145.4 ps.

Weakness found in the slew splits. The worst nets after the ECO are the
inputs of its own split buffers: ``slew_split_0/A`` at 145.4 ps, driven by
``hold81180`` (HB4xp67, the tree step's hold delay cell), where the net had
127 ps before. A delay cell drives as weakly as an x1 buffer, so a split at
the middle of its net leaves it the wire to the split and a larger input
pin. For a net driven by a delay cell the buffer belongs beside the driver,
as the tree step's own repair places it; the ECO does not do that yet.

Sign-off of the ECO database, and make signoff
----------------------------------------------

Before the run, sign-off's parasitics, slack, electrical and clocks checks
alone were run on the ECO database (``--out
build/signoff/shingle_gemm_eco_probe``) to set the pending rows: setup +4.2
ps at SS (its row went), hold −0.087 ps at SS on one endpoint in each mode
(``gen_chain[0].u_stage/chain_out[46]`` into ``u_result_gearbox/held[46]``),
met at FF (+4.3 ps) and TT; 242 slew pins at SS, 35 at TT, 24 at FF; clocks
passed. At SS the slew pins are 30 clock buffer inputs (the trunk's
``clk_trunk_17``, ``_41``, ``_46``, ``_33`` and ``_28``, the top region's
leaves behind its second tree level, the tile pin buffers and the FIFO
macros' clock buffers), 13 tile chain inputs on the tile-to-tile scan links
(dont_touch, driven by the tile's port buffer over about 70 um), 4
scan-enable tree nets, 69 inputs of the ECO's own splits, 57 hold cells and
69 others. A ``--record`` run of the design, bench, placement, routing,
slack, constraint and parasitics checks wrote the top's figures to
``runs/signoff.csv`` (commit 2282e5c); its power check could not read the
tile's report, which the tile's sign-off of the run below was rewriting, so
the power figure stayed the eighth pass's (538.5 mW against 539.0 mW now,
within the record's 2%).

``make signoff`` was started at commit 80e15b9. The tile's build folder had
the fingerprint of its inputs; the top's build folder was that of the base
database above, whose flow inputs are unchanged since commit 879cec6 (only
ECO, view and picture scripts changed, which the fingerprint leaves out), so
its fingerprint was written by hand from the script's own function. The
content stamps of both ECO stages (``scripts/stage_stamp.sh``) were written
for the split tile, unchanged since it was made at commit 409dac9, and for the
top's ECO database above, made by the commands of ``make shingle_gemm-eco``
with the script of commit c75424d. The run therefore rebuilt no database: it
is the sign-off and the own checks of the databases named above, not a
rebuild from an empty folder, which remains to be timed.

=========================  ===========  =======
stage                      time         result
=========================  ===========  =======
tile flow to final         9 s          up to date
tile split ECO             0 s          stamp unchanged
tile parasitics alone      1 min 9 s    passed
tile views                 1 min 31 s   unchanged (kept with their dates)
top flow to final          29 s         up to date
top ECO                    0 s          stamp unchanged
tile sign-off (beside)     15 min 48 s  SIGNOFF PASS, 29 checks
top sign-off, 8 jobs       35 min 46 s  SIGNOFF OPEN, 29 passed, open: slack, electrical
scan shift, tile           1 min 5 s    passed, 8 of 8 chains
clock layers, tile         0 s          FAILED, 9 of 54 trunks beyond the allowance
scan shift, top            5 min 45 s   passed, 9 of 9 chains (167 to 5,308 stages)
clock layers, top          1 s          FAILED, 36 of 313 trunks (91.3% of trunk wire on M6/M7)
flat timing                2 min 53 s   FAILED (below)
SLVT share                 3 s          passed, 19.4%
grade presence, reset X    2 s          passed
floorplan rules            0 s          passed
grade tables               1 s          passed
hand-off views             20 s         FAILED (below)
total                      1 h 3 min    4 stages failed
=========================  ===========  =======

The top's sign-off at 8 jobs: DRC 2,071 s (3 of 3 items, 476,809 markers in
stock classes), mutants 824 s, LVS 562 s, ir 455 s (VDD 1.08% in tile 6, VSS
1.26% at FIFO macro 0), routing 384 s (0 violations); 592,463 um of wire,
487,205 vias, 41,913 placed cells, cell area 5,830.7 um2, 539.0 mW; clock
slew 36.1 ps at TT; record passed.

Flat timing (both levels flat, sign-off's netlists and parasitics):

.. code-block:: text

   flat_timing: func FF passed, setup 409.1 ps, hold 4.3 ps, boundary skew 51.2 ps over 4256 checks, arrival spread 99.3 ps over 42620 pins
   flat_timing: func SS FAILED, setup 4.2 ps, hold -2.4 ps, boundary skew -68.8 ps over 4256 checks, arrival spread 133.5 ps over 42620 pins
   flat_timing: shift FF FAILED, setup 702.8 ps, hold 4.7 ps, boundary skew -107.8 ps over 4314 checks, arrival spread 98.0 ps over 42620 pins
   flat_timing: shift SS FAILED, setup 384.6 ps, hold -5.7 ps, boundary skew -179.9 ps over 4314 checks, arrival spread 104.1 ps over 42620 pins

The flat hold misses are port paths (``act_valid`` into
``u_act_distributor/word_address[2]`` at −5.7 ps in shift): their budgets
count from the mean clock arrival, which the flat session takes over the
tiles' own registers, while sign-off takes the tiles' views. The spread at
SS runs from tile 7's registers (658.5 ps) to the result buffer's entries
(787 ps in func); the base database gave the same figures (128.4 ps), since
the ECO does not touch the clock tree.

Hand-off: the tile's view check stopped the stage: ``worst setup 68.79 ps
derated, 69.99 ps folded`` at the slow corner, against its 1 ps bound. The
SDF written with six digits instead of four gave the same figures, so the
cause is not the rounding of each arc. The worst path of the two sessions
(``control/add_set`` into ``bank[0].accumulators/adder[0].fp32_add/s1_small[0]``,
the same in both) differs only on three cells, each shorter folded:
``_2070_`` (OA211x2, 45.068 against 44.656 ps), ``_2187_`` (AOI211x1, 16.508
against 16.071 ps) and ``_3010_`` (OA211x2, 43.293 against 42.941 ps). The
SDF gives such cells an unconditional IOPATH and COND entries for the same
pin pair; how the reader annotates those conditional arcs was not traced
further, and the top's views were not written.

ECO trial: buffer beside the delay cells, margin at the slow corner
-------------------------------------------------------------------

Two changes to the ECO of commit c75424d, not committed to the flow
(``runs/shingle_gemm_pass11_eco_trial.patch``), run as variant ``eco3`` at 6
threads beside the sign-off above: a net driven by a delay cell (HB*) gets
its split buffer beside the driver for all its loads, and the buffers by pin
go to every endpoint within the 4 ps margin at each corner. 43 nets were
split beside their delay cell; 2 endpoints got buffers by pin
(``u_result_gearbox/held[52]`` at −10.3 ps and
``u_act_distributor/word_address[2]`` at +3.0 ps in shift). Route: 2,292
violations after iteration 0, 0 after iteration 16 (38 min 47 s at 6
threads).

Sign-off's parasitics, slack and electrical checks on it (``--out
build/signoff/shingle_gemm_eco3_probe``): setup +4.5 ps; hold −0.33 ps at SS
on ``u_result_gearbox/held[46]`` in both modes, an endpoint that stood above
the margin before the route; 234 slew pins at SS (242 in the second form),
37 at TT, 22 at FF, worst 137.6 ps on ``slew_split_1/A``. The HB4xp67's
output transition at SS is 49.5 ps at 1.44 fF and 78.5 ps at 2.88 fF, so a
net behind it stays under 60 ps only with its load within about 2 fF. The
placement of the new cells set ``slew_split_1`` at (21.6, 148.5) um, 22 um
from its driver ``hold81153`` at (43.6, 150.9) um, in the crowded region by
the west edge, and that wire took the rest. Not adopted.

What the next pass has to change
--------------------------------

Read from the runs above, not yet tried:

* Hold at SS: a hold pass on the routed ECO database (buffers by pin at the
  endpoints that the route left short), since the route moves slacks by a
  few ps after the ECO's repair.
* Slew behind the hold delay cells: either no HB cells where the top region
  has no free sites near them, or the ECO's buffer set on the nearest free
  site to the driver (the trial's legalisation put it 22 um away).
* Clock buffer inputs: five trunk segments (``clk_trunk_17``, ``_41``,
  ``_46``, ``_33``, ``_28``) and the top region's second tree level, which
  drives 12 to 17 leaves each, are over 60 ps at SS; both are set in the
  tree step, before the ECO.
* Tile-to-tile scan links: the tile's chain pins stand about 70 um apart in
  height across the 4 um gap, and the tile's port buffer drives the link;
  the tile's pin plan or its port buffer has to change.
