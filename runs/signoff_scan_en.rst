==============================================
make signoff with scan_en timed in shift
==============================================

The first ``make signoff`` after the top's two RTL repairs (5945c7f), the
shift SDCs that time ``scan_en`` (27543e8), the hold pass on the routed ECO
database as a stage, and the floorplan rules on the placed top (71e16c5). It
began at 71e16c5 on an empty build folder and was started three times. The
flows of both levels ran once, and the ECO stages were redone after each of
two faults in the top's ECO scripts.

Starts
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - What happened
   * - 71e16c5
     - Both flows, the tile's ECO and views, and the top's flow to its final
       database (tile 37 min, top route 58 min). The tile's sign-off gave
       hold misses in shift on ``scan_en``. The top's ECO stopped after 6 min
       on RSZ-3017: its hold buffer by pin could not go in front of an SE pin,
       whose net belongs to the scripted scan-enable tree and is dont_touch.
   * - c17f22f
     - The hold buffer lifts the dont_touch of that net for its insertion
       only. The ECO then ran (32 min) but its functional mode, sourced over
       the shift mode, kept ``scan_en``'s 5 ns shift budget and timed it at
       1.25 ns (setup −7.19 ns on the ECO's own figures). Its setup repair
       resized 85 cells on those paths after its hold repair, and the hold pass
       found 588 SE endpoints below 0 at SS (−8.6 ps) and left every one alone
       for want of setup room. Stopped.
   * - 47d627e
     - The functional mode of both scripts keeps ``scan_en`` at 0 and stops if
       it times ``scan_en``. The ECO (30 min) and the hold pass (19 min) ran,
       then both sign-offs and the own checks.

Top ECO and hold pass (47d627e)
-------------------------------

The ECO read sign-off's extraction of the base database, split 162 nets over
the slew limit, repaired hold at the fast corner (235 buffers in func, 2 in
shift) and gave 99 endpoints short at the slow corner one buffer each, most
of them SE pins of the result buffer. The hold pass then read sign-off's
extraction of the routed ECO database::

   eco_timing before: setup 42.1 / 404.4 ps, hold func -18.4 / -12.9 ps, hold shift -18.4 / -12.9 ps (slow / fast)
   eco_timing after, flow extraction: setup 12.5 / 387.5 ps, hold func 2.8 / 4.1 ps, hold shift -3.8 / 4.1 ps
   eco_hold before: func slow 2.780 ps (0 endpoints below 0); shift slow -3.822 ps (118 endpoints below 0); ...
   eco_hold: 341 hold buffers, 0 endpoints left for want of setup room, 341 new and 0 moved or resized cells, 495 nets lose their wires
   eco_hold after, flow extraction: func slow 2.756 ps (0 endpoints below 0); shift slow -0.829 ps (3 endpoints below 0); ...

The hold pass's route went from 181 violations to 0 in its detailed route.
The SE pins of the result buffer are the scan-enable tree's leaves in the
crowded top region, where the clock of the entries comes late against the
registers' mean arrival that the budget of ``scan_en`` counts from.

Sign-off
--------

Tile (``signoff run signoff/gemm_tile.toml``, then again with ``--record`` for
the figures that the new constraints moved): SIGNOFF OPEN, 27 passed, slack
open::

   fail hold/shift/SS: -0.018086 ns (at least 0), scan_en to act_buffer/buffer[0].sram/address_q[6]$_DFF_P_/SE; 2 of 14477 endpoints miss
   fail hold/shift/FF: -0.014349 ns (at least 0), scan_en to act_buffer/buffer[0].sram/address_q[6]$_DFF_P_/SE; 2 of 14477 endpoints miss

The path is ``scan_en`` through one BUFx2 (32 ps) to the SE pin, against a
clock leaf 36 ps later than the register that the registers' mean arrival
refers to. Setup in shift is +1.24 ns at SS on the same tree. The layout is
that of the earlier runs, since the tile's RTL and flow are unchanged.

Top (``signoff run signoff/shingle_gemm.toml -j 8``, on the hold pass
database): SIGNOFF FAIL, 22 passed; failed crossings, ir, slack, clocks,
exceptions and record; open electrical, constrained and levels.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run at 02f48cf (ECO)
     - This run (hold pass)
   * - setup at SS
     - +4.2 ps
     - +12.5 ps
   * - hold at SS, func / shift
     - −0.087 / −0.087 ps
     - +2.76 / +0.79 ps
   * - hold at FF, TT
     - +4.3, +12.1 ps
     - +4.06, +14.4 ps
   * - slew pins over 60 ps at SS, TT, FF
     - 242, 35, 24
     - 261, 36, 26
   * - worst clock pin slew at TT
     - 36.1 ps
     - 48.3 ps (8 pins over 40)
   * - static drop, VDD / VSS
     - 1.08% / 1.26%
     - 1.63% / 1.86%
   * - cell area
     - 5,830.72 um2
     - 5,837.72 um2
   * - power at TT
     - 539.0 mW
     - 538.9 mW

The failed items::

   fail pending/hold/*/SS: nothing fails under the pending row shingle_gemm:slack:hold/*/SS: remove the row
   fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_core_reset.meta (clk_core), rst_reg_n (asynchronous) to u_reg_reset.meta (clk_reg)
   fail slew/func/TT: 48.336 ps (at most 40), u_broadcast/gen_second[0].u_stage/data_out[102]$_DFF_P_/CLK; 8 of 5776 pins over
   fail paths: 2 of 22 exceptions match no path in any mode: set_false_path at constraints/shingle_gemm.shift.sdc:71, set_false_path at constraints/shingle_gemm.shift.sdc:73
   fail drop/VDD: 1.6349 % (at most 1.5), 11.4 mV at u_weight_ingress/word_data[13]$_DFF_P_ (1.485, 150.93)
   fail drop/VSS: 1.8644 % (at most 1.5), 13.1 mV at u_weight_ingress/word_data[13]$_DFF_P_ (1.485, 151.2)
   fail excepted_endpoints: 11978, recorded as 366; exceptions: 22, recorded as 21; timed_endpoints: 33092, recorded as 27282

Hold is met at every corner in both modes, so the pending hold row went.
The reset crossings in shift reach the first synchroniser flops through
their D inputs now that ``scan_en`` is not held at 1; an entry for the shift
mode was added to the configuration after the run. The figures were renewed
by ``signoff run --only parasitics,slack,sdc,exceptions,constrained
--record`` on the same database. The constrained check found the crossing
pairs of ``scan_en`` without a bound (5,639 clk_core endpoints behind the
clk_reg budget, 167 the other way), as CI's early run had on the synthesized
top. How the slack check timed those pairs, with the false paths matching
none, was not read from its reports. The other misses are new with this
layout and not yet traced: the clock leaf in the north corridor, and the
drop in the north-west corner, where the ECO and the hold pass placed about
200 cells.

Own checks
----------

Scan shift: 8 of 8 tile chains (575 to 576 stages) and 9 of 9 top chains
(167 to 5,309 stages). Clock layers fail as before: 9 of 54 tile trunks off
M5 and M6 (89.7% of trunk wire on them) and 40 of 314 top trunks off M6 and
M7 (91.6%). The floorplan rules pass at both levels (tile 24, top 37), and
the top's fault target fails them with a buffer moved against the pins of
FIFO macro 0. The four-state reset check and the grade's presence pass.

Flat timing fails, 1 of 4 sessions passed::

   flat_timing: func FF passed, setup 417.9 ps, hold 4.1 ps, boundary skew 51.0 ps over 4256 checks, arrival spread 94.1 ps over 42621 pins
   flat_timing: func SS FAILED, setup 12.5 ps, hold 2.6 ps, boundary skew 78.6 ps over 4256 checks, arrival spread 127.2 ps over 42621 pins
   flat_timing: shift FF FAILED, setup 704.7 ps, hold 4.1 ps, boundary skew -106.8 ps over 4384 checks, arrival spread 94.1 ps over 42621 pins
   flat_timing: shift SS FAILED, setup 388.1 ps, hold -21.2 ps, boundary skew -177.9 ps over 4384 checks, arrival spread 127.2 ps over 42621 pins

The worst hold in shift at SS is ``scan_en`` to SE pins of the result buffer
(``u_result_buffer/gen_entry[7].entry_data[105]``, −21.19 ps), which the
top's sign-off passes: flat timing counts the budget from the mean clock
arrival of all registers, most of them in the tiles. The SLVT share passes. The hand-off stage wrote all 27 views and its
check passed (``make handoff``; the tile's views there are written from the
functional SDC, which holds ``scan_en`` at 0).

The last start's stage times (the flows were up to date from the first)::

   tile-signoff   0:13:55   top-eco        0:29:45   top-eco-hold   0:19:09
   top-signoff    0:33:27   flat-timing    0:06:19   handoff        0:04:02
   total 1 h 46 min, 4 stages failed (top-signoff, both clock-layer checks, flat-timing)
