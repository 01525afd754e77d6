=====================================================
Hand-off views: folding the grade's derates into them
=====================================================

Database: the tile's split database of the ``make signoff`` run started at
commit 02f48cf (tile flow at 12 threads), with sign-off's export and
parasitics of it (``build/signoff/gemm_tile``). Each line below is from a run
of ``scripts/handoff_views.tcl`` at one corner, in a session of its own, as
``make handoff-gemm_tile`` runs it.

What the check found
--------------------

``write_timing_model`` ignores ``set_timing_derate``, so the views carry the
grade's derates by folding them into the delays. Until now the fold went
through SDF: the derated session's delays were written with ``write_sdf``,
scaled by the grade's factors in a script, and read back with ``read_sdf``.
The check after the fold compared only the worst setup and hold slack, and
it failed at the slow corner by 1.2 ps (68.79 ps derated, 69.99 ps folded).

The worst path differs on cells whose pin pairs have conditional arcs.
``report_dcalc`` and a hand-written SDF of one cell gave two causes:

* The reader matches the kit's conditions only when they are written
  without blanks. For an OA211x2 of the tile, ``(COND (A1 & A2 & B) ...)``,
  as the writer spells it, gives STA-0191 (IOPATH not found); ``(COND
  (A1&A2&B) ...)`` is found. The fold had dropped those entries, so the
  conditional arc that STA times as the worst (C to Y falling, 40.68 ps
  against the plain arc's 40.30 ps) kept the plain arc's delay.
* An SDF entry carries one delay for each output edge, while a non-unate arc
  has one for each pair of edges: the plain arc of an XOR2x2 at FF gives
  B rising to Y rising 29.38 ps and B falling to Y rising 27.71 ps, and the
  writer gives only one of them.

An endpoint-by-endpoint comparison (the 2,000 worst setup and 2,000 worst
hold endpoints of the derated session, each timed again in the folded one)
was added to the check. On the SDF fold it read a greatest difference of
3.33 ps at SS and 11.14 ps at FF (at ``lane[0].datapath/s5_sum[2]``), while
the worst slacks agreed within 1.2 ps. With the conditions written without
blanks the difference was 0.00 ps at SS and TT and 1.75 ps at FF, the rest
being the non-unate arcs. Both forms fail the check's 1 ps bound, which is
the check seen to fail on a bad input.

The fix
-------

The fold no longer goes through SDF. After ``unset_timing_derate`` each
arc of every cell edge and every wire edge has its early and late delay read
(``arc_delay``) and set again scaled by the factor of its class
(``sta::set_arc_delay``): the memory masters that the grade names, clock-tree
cells, other cells, and nets. Timing checks keep the Liberty's values, since
the grade derates no check. The script that scaled the SDF is removed.

Results (same database, one session a corner)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs scaled (net, cell, clock, memory)
     - Endpoints compared
     - Greatest difference
     - Worst setup, derated / folded
     - Worst hold, derated / folded
     - Session
   * - slow (SS aged)
     - 169,292, 234,028, 1,174, 768
     - 4,000
     - 0.00 ps
     - 68.79 / 68.79 ps
     - 37.33 / 37.33 ps
     - 32 s
   * - typical
     - 169,292, 234,028, 1,174, 768
     - 4,000
     - 0.00 ps
     - 290.04 / 290.04 ps
     - 20.16 / 20.16 ps
     - 30 s
   * - fast
     - 169,292, 248,940, 1,174, 768
     - 4,000
     - 0.00 ps
     - 335.58 / 335.58 ps
     - 11.49 / 11.49 ps
     - 31 s

The top's views were not written in these runs; they follow below.

``make handoff`` after the make signoff run
-------------------------------------------

Run after the ``make signoff`` run started at 02f48cf, on its databases.
That run's own hand-off stage (view script of 2bc3a16) passed the tile and
stopped at the top's slow view: 8,601 ps at ``u_reg_block/word[3]``. The
comparison, not the fold, was wrong there: the endpoint stands in the path
groups of both clocks, and the derated session had kept one group's path
while the folded session was asked for another's. From commit cf15fb7 each
endpoint is compared by its worst slack over all its groups, and the pins are
taken from the path list before the next search frees it. ``make handoff``
then passed (3 min 10 s, ``handoff-check: passed, 27 views``):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Endpoints compared
     - Greatest difference
     - Worst setup, derated / folded
     - Worst hold, derated / folded
   * - tile, SS aged / TT / FF
     - 4,000 each
     - 0.00 ps
     - 68.79 / 290.04 / 335.58 ps, the same folded
     - 37.33 / 20.16 / 11.49 ps, the same folded
   * - top, SS aged
     - 4,773
     - 0.00 ps
     - 4.30 / 4.30 ps
     - −0.08 / −0.08 ps (the open hold miss)
   * - top, TT
     - 4,773
     - 0.00 ps
     - 327.30 / 327.30 ps
     - 12.11 / 12.11 ps
   * - top, FF
     - 4,773
     - 0.00 ps
     - 421.71 / 421.71 ps
     - 4.30 / 4.30 ps
