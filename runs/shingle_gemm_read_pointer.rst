Top resize step: the read pointer's buffer chain
================================================

Run: the top's resize step (``3_4_place_resized``) again, on a copy of the
fourth pass's global placement (``3_3_place_gp.odb`` with ``2_floorplan.sdc``),
at 3 threads, with ``pre_resize.tcl`` and ``scan_enable.tcl`` as of 46e16d5,
both corners' libraries as the flow loads them and the tile's third-pass
views. The work folder was ``/var/cache/rptrace/work``, outside the build.
Both outcomes of the fourth pass came back: −106.8 ps with the don't-use list
left to the flow, and −1,541.6 ps with the list named in the scan-enable hook
(TNS −125,226 ps, against −128,336 ps in ``build/pass4_dontuse``, with the
same tree on the read pointer). The hook's ``repair_design`` runs before
``estimate_parasitics -placement`` and before the flow's own repair:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0039] Resized 317 instances.
   [INFO RSZ-0038] Inserted 5075 buffers in 286 nets.

The chain is built there, and the flow's repair leaves it as it is. Without the
list the same repair reports 421 resized instances and 3,033 buffers.

The net
-------

The read pointer of the result port is the flop
``u_result_buffer/port_read_pointer$_SDFFE_PP0P_``, an SDFHx1_ASAP7_75t_L
after scan replacement, at (3, 34) um. Its QN net ``u_result_buffer/_00132_``
has 258 loads: the select of every ``res_data`` bit (A of a NAND2x1 and A1 of
an OA21x2, 256 pins) between x = 2 and 41 um and y = 1 and 7 um along the
south edge, and the flop's own SI and toggle gate beside it. Neither the SDC nor
the libraries set a fan-out limit, so repair follows the transition limit
(60 ps) and the pins' capacitance limits.

============================  ===================  ===================
``3_4_place_resized.odb``     fourth pass          ``pass4_dontuse``
============================  ===================  ===================
driver                        SDFHx4_ASAP7_75t_L   SDFHx1_ASAP7_75t_L
buffers on the net            37                   223
buffer levels                 15                   84
loads per stage               3 to 9               1 to 3
buffer cells                  BUFx3_R 15,          BUFx2_L 223
                              BUFx2_L 19,
                              BUFx2_R 3
worst slew at a select, ps    50.0                 41.2
slack to res_data[117], ps    −106.8               −1,541.6
============================  ===================  ===================

The fourth pass's database is
``build/flow/shingle_gemm/results/asap7/shingle_gemm/base/3_4_place_resized.odb``.
The path to ``res_data[117]`` passes all 84 levels, not the 50 that the
fourth-pass record gives, at about 26 ps each:

.. code-block:: text

   Fanout   Slew  Delay   Time   Description
        3   39.3   68.5   68.5 v u_result_buffer/port_read_pointer$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        1   15.7   35.3  103.9 v u_result_buffer/load_slew62680/Y (BUFx2_ASAP7_75t_L)
        1   14.5   28.3  132.2 v u_result_buffer/wire62679/Y (BUFx2_ASAP7_75t_L)
   ...
        2   12.4   25.6 2214.3 v u_result_buffer/load_slew62568/Y (BUFx2_ASAP7_75t_L)
        1   21.0   18.6 2232.9 ^ u_result_buffer/_10498_/Y (NAND2x1_ASAP7_75t_R)

Cause
-----

Only the SDF* entry of the list builds the chain. Named alone in the hook,
``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ICG* and DFFHQx4_ASAP7* each left the
fourth pass's tree of 15 levels, while SDF* alone gave 179 HB1xp67 in 60
levels (−1,630.5 ps after the hook). Without the list the hook's repair
upsizes the pointer's flop to SDFHx4, and 104 flops of the top to SDFHx2 to
SDFHx4 in all. The scan flops are put in by ``scan_replace.tcl`` after
synthesis, so at this step SDF* only keeps repair from sizing every flop of
the top. Repair then cuts the net into stages that an SDFHx1 could drive, one
buffer after every one to three loads, although each BUFx2 then sees 11 to
18 ps against the 60 ps limit. Two runs with the list named confirm this. With
the flop swapped to SDFHx4 before the repair, the net again got 37 buffers in
15 levels, and one BUFx4 placed between the flop and its loads gave 14
buffers in 8 levels.

The read pointer is only the worst of these nets. With the list named, 18 flop
outputs have five or more buffer levels, against 9 without it:

============================================  =====  ==========  ==========
flop output                                   loads  levels      levels
                                                     list off    list named
============================================  =====  ==========  ==========
``u_result_buffer/port_read_pointer``         258    15          84
``u_result_buffer/read_pointer[2]``           912    20          77
``u_weight_fifo/select_data[0]``              194    14          61
``u_result_gearbox/carried[1]``               203    10          46
``u_result_buffer/read_pointer[1]``           643    11          37
============================================  =====  ==========  ==========

A fan-out tree for the read pointer alone therefore does not mend the step,
and the RTL copy of the pointer for each slice of ``res_data`` would not
either. Each copy would still be an SDFHx1 that repair cannot size, so four
copies of 64 selects would each get about 21 levels (about 0.55 ns), and the
nets above would stay as they are.

Fixes tried
-----------

Each variant changes the hook's repair only. The flow's own repair names the
full list in every row. Figures are at the end of the resize step, and at
detailed placement where it was run (``do-3_5_place_dp`` on the written
database). Limit violators are the pins over a transition, capacitance or
fan-out limit after the step.

.. list-table::
   :header-rows: 1

   * - Hook's repair
     - WNS, ps
     - TNS, ps
     - Levels on the net
     - Select slew, ps
     - Read-pointer slack, ps
     - Cells
     - Limit violators
     - WNS after detailed placement, ps
   * - list not named
     - −106.8
     - −748.2
     - 15
     - 50.0
     - −106.8
     - 35,740
     - 178
     - −122.9
   * - list named
     - −1,541.6
     - −125,226.2
     - 84
     - 41.2
     - −1,541.6
     - 37,734
     - 238
     - not run
   * - list named, read-pointer tree first
     - −1,025.4
     - −69,777.2
     - 8
     - 49.7
     - +345.5
     - 37,535
     - 238
     - not run
   * - list named without SDF*
     - +80.5
     - 0
     - 15
     - 33.4
     - +80.5
     - 35,751
     - 237
     - +71.0
   * - list named, ``-buffer_gain 4``
     - +188.0
     - 0
     - 4
     - 57.3
     - +434.3
     - 40,556
     - 58
     - +93.0

The read-pointer tree put the 256 selects under 16 BUFx4 in groups of sixteen
along x, driven by one BUFx12f at their middle. The step stays near −1 ns
because of the other strung nets. Its worst path starts at
``read_pointer[2]`` and passes 77 buffers to ``out_data[112]``. The flow's
repair also put seven buffers between the flop and the root, which stood about
48 um away. ``-buffer_gain`` is the resizer's gain-based fan-out buffering
(``-pre_placement`` gave the same tree and the same slack after the hook). It
honours the whole list, but it buffered 12,170 nets and left 4,816 more cells
than the fourth pass. With SDF* lifted, the tree on the read pointer has the
fourth pass's shape in BUFx3_SL and BUFx3_L, and the step's worst path, still
this one, gains 187 ps. In every row with the list named, the scan-enable tree
holds no HB1xp67 (BUFx2 and BUFx3 only, about 1,490 cells). Both new variants
legalised without a placement violation.

The fix proposed is the list without SDF* in the hook's repair, which is the
smallest change to the fourth pass:

.. code-block:: tcl

   set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

with ``SCAN_ENABLE_DONT_USE = 1`` for the top. The repair may then size the
scan flops (SDFHx2 to SDFHx4) as the fourth pass already did, and the flow's
own repair still names SDF*. ``-buffer_gain 4`` remains if SDFHx2 to SDFHx4
must stay out of the top.

Not checked
-----------

- The tile, which names the list in the same hook. A change in
  ``flow/common/scan_enable.tcl`` reaches it too.
- Any stage after detailed placement (tree, hold, route, sign-off), and the
  fast corner's figures.
- Whether sign-off accepts SDFHx2 to SDFHx4. The fourth pass's resize step
  left 104 of them as well.
- The slack of the fourth pass at detailed placement on its own repeat
  (−122.9 ps) differs from its saved log (−64.7 ps), and was not traced.

The repeats are in ``/var/cache/rptrace/work/results/asap7/shingle_gemm/base/``
(``resize_list_off.odb``, ``resize_list_named.odb``,
``resize_read_pointer_tree.odb``, ``resize_list_without_sdf.odb``,
``resize_buffer_gain4.odb``), and the detailed placements in
``/var/cache/rptrace/dp_*``.
