====
Runs
====

Each row is a run that decided something, failed ones too. Its record is the
file named in the first column. Slacks are at SS with the long-life grade in
the functional mode unless the record says otherwise, and hold is at FF.
A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Overflow
     - DRC
     - Area, um2
   * - r01_trial_synthesis
     - tile, 4 lanes
     - 440d558
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,223
   * - gemm_tile_place
     - tile
     - dcab4cf
     - detailed placement
     - +100.2
     - 0
     - +11.7 (ideal clock, SS)
     - \-
     - \-
     - 6,936
   * - shingle_gemm_place, run 1
     - top
     - d1adce7
     - detailed placement
     - −81.0
     - −496.5
     - −13.0 (ideal clock)
     - \-
     - \-
     - 112,623 (die)
   * - shingle_gemm_place, run 2
     - top
     - dcab4cf
     - detailed placement
     - +96.2
     - 0
     - −12.9 (ideal clock)
     - \-
     - \-
     - 142,568 (die)
   * - gemm_tile_route
     - tile
     - 138b4b2
     - detailed route, GDS
     - +5.9 (global route)
     - scan_out only
     - \-
     - 0
     - 0
     - 7,654
   * - gemm_tile_signoff
     - tile
     - 138b4b2
     - full sign-off, FAIL
     - +38 (func), −1,170 (shift, scan_out)
     - \-
     - +7
     - 0
     - 0 (stock markers aside)
     - 5,072 (cells)
   * - shingle_gemm_route
     - top
     - 5dad3be
     - global route after the tree, not converged
     - −270
     - \-
     - −110
     - 833
     - \-
     - 142,568 (die)
   * - gemm_tile_route, second pass
     - tile
     - 71bf5ef
     - detailed route, GDS, views
     - +25.3 (final report)
     - 0
     - \-
     - 0
     - 0
     - 7,765
   * - gemm_tile_signoff, second pass
     - tile
     - 71bf5ef
     - full sign-off, FAIL
     - +25 (func)
     - 0 (func)
     - +11 (func), −44 (shift, scan_in)
     - 0
     - 0 (stock markers aside)
     - 7,765
   * - gemm_tile_pass3
     - tile
     - 8c42371
     - full sign-off, FAIL
     - +30 (func)
     - 0 (func)
     - +12 (FF, both modes)
     - 0
     - 0 (stock markers aside)
     - 7,712
   * - shingle_gemm_pass2
     - top
     - 5696f9d
     - detailed route capped at 12 iterations, GDS
     - −194.8 (final report)
     - −7,088
     - −30.3 (global route)
     - 0
     - 801 router violations
     - \-
   * - shingle_gemm_pass2, sign-off on the renamed database
     - top
     - f48909d
     - full sign-off, FAIL
     - −75.9 (sign-off)
     - −5,822
     - −32.4 (FF)
     - 0
     - 801 router violations; 8 DRC rules fail
     - \-
   * - gemm_tile_pass3, ECOs vt and ndr
     - tile
     - 613ded7
     - ECO, stopped (not adopted)
     - \-
     - \-
     - \-
     - \-
     - ndr: 66 router violations, not converging
     - \-
   * - shingle_gemm_pass3
     - top
     - f48909d
     - detailed route capped at 12 iterations, GDS, sign-off
     - −66.8 (sign-off)
     - −93.7
     - −12.6 (FF)
     - 0
     - 159 router violations
     - \-
   * - gemm_tile_pass4
     - tile
     - f57e560
     - GDS, full sign-off on the base variant, OPEN
     - +48 (final report)
     - 0
     - +12 (FF)
     - 0
     - 0
     - 7,764
   * - gemm_tile_pass4, ECO eco (slew repair)
     - tile
     - 8940ba1
     - ECO, routed (not adopted, 79.8 ps slew)
     - +27 (final report)
     - 0
     - \-
     - \-
     - 0
     - \-
   * - gemm_tile_pass4, ECO split
     - tile
     - 8940ba1
     - ECO, full sign-off, PASS
     - +43 (func)
     - 0
     - +12 (FF)
     - 0
     - 0
     - 7,764
   * - shingle_gemm_pass4
     - top
     - c0f9295
     - detailed route capped at 12 iterations, GDS, sign-off, OPEN
     - +24.7 (sign-off)
     - 0
     - −23.5 (FF)
     - 0
     - 237 router violations
     - \-
   * - gemm_tile_clock_insertion, variant G
     - tile
     - 468b104
     - clock tree, placement estimate
     - +69.5
     - 0
     - +14.9 (FF)
     - \-
     - \-
     - 7,653
   * - shingle_gemm_pass5
     - top
     - adaa7d9
     - detailed route, stopped after its seventh iteration
     - −1,848 (global route)
     - −18,180 (global route)
     - −135.9 (global route)
     - 0 (43 overflow iterations)
     - 3,983 router violations
     - \-
   * - gemm_tile_pass5 (flow of record from 42a7d33)
     - tile
     - bbd367d and its patch; 42a7d33
     - split ECO, GDS, sign-off, PASS
     - +62.9 (sign-off)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 5,105
   * - shingle_gemm_pass6, rebuilt from an empty build folder
     - top
     - de8ada1
     - detailed route capped at 12 iterations, GDS
     - +18.3 (global route)
     - \-
     - −17.7 (global route)
     - 0 (9 overflow iterations)
     - 179 router violations
     - \-
   * - shingle_gemm_pass7, hold margin 25 ps
     - top
     - 3b69c90 without the padding (1f67608)
     - detailed route, stopped after iteration 5
     - −13.1 (global route)
     - −45.6 (global route)
     - +18.0 (global route)
     - 0 (4 overflow iterations)
     - 5,051 router violations at iteration 5
     - \-
   * - shingle_gemm_pass7, small repeaters padded
     - top
     - 3b69c90
     - global route, stopped at overflow iteration 48 of 60
     - \-
     - \-
     - \-
     - 43 congested gcells at iteration 40
     - \-
     - \-
   * - shingle_gemm_pass7
     - top
     - 94e0798
     - detailed route capped at 12 iterations, GDS
     - −7.2 (global route)
     - −20.2 (global route)
     - −3.4 (global route)
     - 0 (4 overflow iterations)
     - 753 router violations
     - \-
   * - gemm_tile_pass5, rebuilt from an empty build folder
     - tile
     - 65c2e45
     - split ECO, GDS, sign-off, PASS
     - +62.9 (sign-off)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 5,105
   * - shingle_gemm_pass8, tree step alone (try8a)
     - top
     - 1c279eb
     - tree step
     - \-
     - \-
     - 1,734 hold buffers
     - \-
     - \-
     - \-
   * - shingle_gemm_pass8
     - top
     - 1c279eb (sign-off at 14ada15)
     - detailed route, 20 iterations, GDS, sign-off, FAIL
     - +0.1 (sign-off)
     - 0
     - −13.5 (FF, sign-off)
     - 0 (5 overflow iterations)
     - 29 router violations
     - 5,697.9 (cells)
   * - shingle_gemm_pass8, ECO with slew splits
     - top
     - 14ada15
     - ECO, stopped in the incremental global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - shingle_gemm_pass8, ECO hold only
     - top
     - 14ada15 with ECO_SLEW_SPLITS=0
     - ECO detailed route, cut off in iteration 12; not adopted
     - \-
     - \-
     - \-
     - \-
     - 72 router violations at iteration 11
     - \-
   * - shingle_gemm_pass9, tile rebuilt from an empty build folder
     - tile
     - 9f01c63
     - split ECO, views, sign-off, PASS
     - +62.9 (sign-off)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 5,105.5
   * - shingle_gemm_pass9
     - top
     - 9f01c63 with this pass's flow changes
     - global route
     - not read
     - not read
     - 1,749 hold buffers
     - 0 (4 overflow iterations)
     - \-
     - \-
   * - shingle_gemm_pass10, tile in the first make signoff run
     - tile
     - 58a8262
     - split ECO, views, sign-off, PASS
     - +62.9 (sign-off)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 5,105.5
   * - shingle_gemm_pass10, top in the first make signoff run
     - top
     - 58a8262 (ninth pass's flow)
     - detailed route, stopped in iteration 51 (3 or 4 markers from iteration 22)
     - −4.8 at global route (flow's estimate)
     - \-
     - 1,749 hold buffers
     - 0 (4 overflow iterations)
     - 3 router violations
     - \-
   * - shingle_gemm_pass11, tile in the second make signoff start
     - tile
     - 409dac9
     - split ECO, views, sign-off, PASS
     - +62.9 (sign-off)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 5,105.5
   * - shingle_gemm_pass11, trial A (straps 2.7 um apart)
     - top
     - 409dac9
     - detailed route, stopped in iteration 26 (4 markers from iteration 23)
     - −0.8 at global route (flow's estimate)
     - \-
     - 1,747 hold buffers
     - 0 (global route)
     - 4 router violations
     - \-
   * - shingle_gemm_pass11, trial B (corridor stacks on every second pair)
     - top
     - ce43116, final step 879cec6
     - detailed route, 0 violations after 21 iterations; final; sign-off
       of the base database (ECO not adopted)
     - −31.5 (sign-off, SS)
     - −70.2
     - −13.4 (FF, sign-off)
     - 0 (3 overflow iterations)
     - 0 router violations
     - \-
   * - shingle_gemm_pass11, ECO second form (hold by corner role)
     - top
     - c75424d (script), run before it
     - ECO on the base database, route 0 violations after 21 iterations;
       sign-off in ``make signoff``, OPEN
     - +4.2 (sign-off)
     - 0
     - +4.3 (FF); −0.087 at SS
     - \-
     - 0 router violations, DRC passed
     - 5,830.7
   * - shingle_gemm_pass11, ECO trial (buffer beside delay cells, margin at SS)
     - top
     - c75424d with the trial's two changes (not committed)
     - ECO on the base database, route 0 violations after 16 iterations;
       parasitics, slack and electrical checks only
     - +4.5 (sign-off)
     - \-
     - −0.33 at SS
     - \-
     - 0 router violations
     - \-
   * - shingle_gemm_pass11, make signoff
     - both
     - 80e15b9
     - sign-off and own checks of the databases above (no database rebuilt)
     - +62.9 tile, +4.2 top
     - 0
     - +11.5 tile, +4.3 top (FF)
     - \-
     - passed at both levels
     - 5,105.5 tile, 5,830.7 top
   * - handoff_views
     - tile
     - 02f48cf (database), fold rewritten after it
     - hand-off views at SS aged, TT and FF on the split database, fold
       checked endpoint by endpoint (4,000 endpoints a corner)
     - +68.79 (SS aged view)
     - \-
     - +11.49 (FF view)
     - \-
     - \-
     - \-
   * - signoff_from_empty
     - both
     - 02f48cf
     - ``make signoff`` from an empty build folder, 3 h 17 min: both levels
       rebuilt to their ECO databases, sign-off and own checks
     - +62.9 tile, +4.2 top
     - 0
     - +11.5 tile, +4.3 top (FF); −0.087 top at SS
     - \-
     - passed at both levels
     - 5,105.5 tile, 5,830.7 top
   * - signoff_scan_en
     - both
     - 71e16c5 (flows), 47d627e (top ECO and hold pass)
     - ``make signoff`` with ``scan_en`` timed in shift and the hold pass as a
       stage: tile OPEN (hold in shift), top FAIL with hold met
     - +62.9 tile, +12.5 top
     - 0
     - +11.5 tile in func (−18.1 tile in shift at SS), +4.06 top (FF)
     - \-
     - passed at both levels
     - 5,105.5 tile, 5,837.7 top
   * - signoff_layout_repairs
     - both
     - dbaf01d (tile), 3c91ddb (top flow), 5fdd0e0 (top ECO), 91c2461 (top
       hold pass)
     - tile rebuilt with the hold repair against ``scan_en``; tile SIGNOFF
       PASS; top's new layout: SIGNOFF FAIL at 32120e0 (setup behind nets
       sent round tile 0), SIGNOFF OPEN at 91c2461 (only its three pending
       rows)
     - +67.4 tile, +1.5 top
     - 0
     - +11.5 tile (FF, func and shift), +4.0 top (FF)
     - 0
     - passed at both levels
     - 5,105.7 tile, 5,849.9 top
   * - gemm_tile_clock_slew
     - tile
     - fe63db0
     - clock tree rebuilt for the grade's 40 ps on clock nets; SIGNOFF
       PASS, every clock network pin within 40 ps (worst 34.33 ps at SS)
     - +69.9
     - 0
     - +11.4 (FF, func and shift)
     - 0
     - passed
     - 5,149.1
