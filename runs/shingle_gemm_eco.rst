Top ECO on the routed database: slew splits and hold buffers
=============================================================

Run: ``flow/shingle_gemm/eco_timing.tcl`` (1169d51), with the arguments that
``make shingle_gemm-eco`` gives it, on copies of the fourth pass's routed top
(``pass4_base/6_final.odb``, ``.sdc`` and ``.spef``). The copies were in a
work folder outside the build (``/var/cache/topeco/work``, under
``results/asap7/shingle_gemm/base``), and the run used ``FLOW_VARIANT=eco``,
``ECO_SOURCE=../base``, 3 threads, the tile's third-pass views and the split
tile's GDS. Sign-off's parasitics (``build/signoff/shingle_gemm/parasitics``)
were extracted from the same database. Once the names are mapped they match
the flow's extraction exactly: the ``*D_NET`` sections of ``SS.spef`` and
``6_final.spef`` are identical. The figures before the ECO are therefore the
same on either extraction.

Method
------

The script follows the tile's ECO (``flow/gemm_tile/eco_split.tcl``). It
reads each corner's parasitics and counts the routed nets that they leave
unannotated, and it stops above 20. It then sources the functional SDC again
so that the port budgets count from the routed tree, and it frees
``scan_en`` so that shift paths are timed too. The edits follow:

#. Every data net with a pin over 54 ps at SS (the grade's 60 ps less 10%)
   gets a BUFx4f_ASAP7_75t_SL for the far half of its loads. The buffer is
   placed at their centre, or halfway along for a net with one load. The
   dont_touch scan links and nets without a cell driver or load stay as they
   are.
#. ``repair_timing -hold`` inserts hold buffers at the flow's 10 ps margin,
   with the don't-use list applied. Cells that it resizes get their old
   masters back. Endpoints still short after that get one buffer each by
   ``insert_buffer -load_pins``. Setup is repaired only if it fails.
#. Every old cell is locked. The script sets each new cell inside a fence on
   free sites of that fence's rows and adds it to the fence's group. The
   remaining new cells are legalised by ``detailed_placement``.
#. A net loses its wires if its pins changed or if it touches a new or changed
   cell. The script then runs ``global_route -end_incremental`` and
   ``detailed_route``, and it retries after DRT-1231 as before. It fails if
   a block via was added under a name without the top's prefix.
#. It writes ``6_1_fill.odb`` and ``.sdc``, extracts the way the final report
   does, and gives the figures again.

Two traps came up on the way:

``read_spef -name``
   With a name, ``report_parasitic_annotation -name`` counts one corner's
   file. Without a name it counts only the first corner. Named parasitics are
   not timed, though. After named reads alone the top showed no slew
   violation and +95.4 ps of setup, as if it had no wires. Each file is
   therefore read twice, once without a name for timing and once under the
   corner's name for the count.

DPL-0017 on locked fence members
   With the old cells locked and the new cells claimed into their fences by
   ``region_claim.tcl``, ``detailed_placement`` stopped on a locked flop of
   ``u_broadcast/gen_second[0]``
   (``cannot place instance ...data_out[23]$_DFF_P_``). It stopped the same
   way with FIRM in place of LOCKED, with ``-incremental``, with the default
   displacement, with no cell resized, and with the buffer that overlapped
   the flop moved away. With the fences' members unlocked it passed, but it
   moved 17,511 of them (HPWL +9%). Left out of the fences, the new cells
   were pushed out of them (HPWL +16%). The script therefore places the
   fenced new cells itself, nearest free sites first, and locks them. The
   legaliser then places only the cells outside fences, and
   ``check_placement`` passes.

Results
-------

Before the ECO (sign-off's parasitics, equal to the flow's here):

.. code-block:: text

   eco_timing before: setup 24.7 / 378.2 ps, hold -11.4 / -49.8 ps (slow / fast),
   1428 data nets over 60 ps at slow, worst 206.8 ps

The worst slews are the scan-enable repeaters in the north corridor
(``wire61380`` to ``wire61381``, 206.8 ps at ``wire61380/A``).

=====================================  ============================
edit                                   count
=====================================  ============================
data nets split (new BUFx4f)           3,490
nets over 54 ps left alone             45 (38 scan links, 7 port nets)
hold buffers by ``repair_timing``      1,581
hold buffers by pin                    0
old cells resized, set back            0
old cells moved                        0
new cells set in fences by the script  3,935
new cells legalised outside fences     1,135 (up to 16.3 um)
nets that lost their wires             9,719
=====================================  ============================

The hold repair started from 986 endpoints (−50.6 ps, TNS −4,986.8 ps) and
ended at +10.0 ps. New nets had no parasitics at that point (EST-0027), so
that figure is only an estimate. HPWL went from 514,210 um before the
edits to 537,687 um after legalisation.

Route and run time
------------------

The routing part was not exercised to its end. The repair and placement part
took 16 minutes (08:06 to 08:22), mostly on one thread.
``global_route -end_incremental`` then ran for
37 minutes on one thread without finishing. A stack sample showed it in
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``,
that is, still resolving overflow on the 9,719 dirty nets. The run was
stopped at 09:00, so neither ``detailed_route``, the DRT-1231 retry, the via
guard, the fill, the extraction after the route nor ``do-6_report do-gds``
ran, and no ``6_1_fill.odb`` was written.

The slew target sets the size of the ECO. At 54 ps the script split 3,490
nets, while 1,428 were over the 60 ps limit itself.

Not checked
-----------

- The route, the figures after the ECO and the final report with the GDS
  (see above), so there are no figures after the ECO.
- Sign-off on the ECO database.
- The checker's report holds clock pins under the data limit, so clock pins
  are dropped by name. Their own 40 ps limit is not checked by the script.
  Pins whose instance names carry a literal slash are not found by name
  (6 at 60 ps, 92 at 54 ps) and are left out. The one inspected was a clock
  buffer.
- The output ports' loads are set again when the SDC is sourced after the
  parasitics. Sign-off's notes say such a load is timed wrongly until the
  parasitics are read again, and the script does not read them again.
- The annotation count stopped on a bad file: with ``FF.spef`` renamed
  (``u_`` and ``gen_`` net names changed to ``x_``) it found 37,761 misses
  at the fast corner and stopped (FLW-0465). The stale-file fallback (a
  sign-off SPEF older than the database) was not run.
- The per-pin hold step had no endpoint to mend, and its log line was
  corrected (slack in ps) after the run.
- The via guard never fired, since the fourth pass predates the renamed
  supply vias, and no run reached it.

Second run, on the sixth pass
-----------------------------

Run: ``ECO_SIGNOFF_PARASITICS=build/signoff/shingle_gemm_rc/parasitics make
shingle_gemm-eco SHINGLE_GEMM_TILE_VIEW=tile TILE_VARIANT=split`` at commit
483a50e, 8 threads, on the sixth pass's routed top
(``runs/shingle_gemm_pass6.rst``) and the parasitics of a run of sign-off's
``parasitics`` check alone on that database (0 routed nets left
unannotated at either corner).

.. code-block:: text

   eco_timing before, .../shingle_gemm_rc/parasitics: setup 39.4 / 382.4 ps, hold -9.9 / -40.0 ps (slow / fast),
   1626 data nets over 60 ps at slow, worst 227.2 ps
   eco_timing: 4261 slew splits, 0 hold buffers by pin, 5182 new and 0 moved or resized cells, 10022 nets lose their wires

``repair_timing -hold`` started from 487 endpoints and inserted 921 hold
buffers; 3,948 new cells were set in their fences by the script, and HPWL
after legalisation was 538,433 um. The slew splits at the 54 ps target
(4,261) are 2.6 times the nets over the 60 ps limit (1,626); many are nets
with one load over 75 to 140 ps, long single-load nets of the broadcast
stages and the result buffer that the flow's repair left unbuffered. 25
nets over 54 ps were left alone as dont_touch, among them the scan-enable
tree's branches (227.2 ps at worst) and the scan links.

The edits took about 8 minutes. ``global_route -end_incremental`` then ran
from about 19:30 to 20:13 on one thread without finishing. A stack sample
showed it in ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::updateDirtyRoutes``, as in the first run, so it was stopped
and no routed ECO database was written. The same stall with 9,719 and 10,022
dirty nets points at the size of the ECO: the next attempt is to fix the
scan-enable tree at its builder and the single-load nets in the flow's own
repair, so that the ECO is left with a few hundred nets, and to judge its
incremental route on that. Neither has been tried.
