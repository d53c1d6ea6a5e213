Runs
====

Each row is one run of the flow that decided something. Timing is at SS
with 5% derates and 40 ps of setup uncertainty. Placed figures use ideal
clocks and placement parasitics, so hold is not judged there.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - RTL before a6e1fca
     - detailed placement
     - -301
     - -3,250
     - not judged
     - not routed
     - not run
     - 6,726 (synthesis)
     - r01_first_placement
   * - 2
     - a6e1fca, 16 contexts
     - detailed placement
     - +2.9
     - 0
     - not judged
     - not routed
     - not run
     - 6,380 (synthesis)
     - r01_first_placement
   * - 3
     - 90344f0, 17 contexts
     - detailed placement
     - +51.8
     - 0
     - not judged
     - not routed
     - not run
     - 6,624 (synthesis)
     - r02_context_count
   * - 4
     - aab7aba
     - global route
     - -49 (global route)
     - -1,764
     - -0.4
     - 0
     - not run
     - 67,867 cells
     - r03_clock_tree
   * - 5
     - 0818777
     - clock tree
     - +50.0 (placement parasitics)
     - 0
     - +8.3
     - not routed
     - not run
     - 62,288 cells
     - r03_clock_tree
   * - 6
     - 8784675
     - global route
     - -14.9 (global route)
     - -83.3
     - +7.3
     - 0
     - not run
     - 62,288 cells (clock tree)
     - r04_route
   * - 7
     - 7d3680d to 6922f9a
     - GDS, whole sign-off
     - +11.0 (extracted, after ECO)
     - 0
     - +1.8
     - 0
     - 0 router violations
     - 9,285 um2
     - r05_routed
   * - 8 to 10
     - 1cd94e8 with clock settings
     - global route; run 10 detailed route
     - -21.0 to -79.9 (global route)
     - see record
     - +7.3 to +9.5
     - 0
     - not run
     - not measured
     - r05_routed
   * - 11
     - ba11f1b
     - GDS, whole sign-off
     - +15.9 (extracted, after ECO)
     - 0
     - -0.046 (signoff, FF)
     - 0
     - 1 V1.S.2 marker (sampled)
     - 9,267 um2
     - r05_routed
   * - 12a
     - 7e6e53f, run 11's stitched placement
     - GDS, whole sign-off
     - +11.7 (signoff)
     - 0
     - +0.43 (signoff, FF)
     - 0
     - 14 M6.W.3, 2 V1.S.2 (sampled)
     - 9,474 um2
     - r06_grid_and_trunk
   * - 12b
     - eeacfd6 to fd3608e
     - GDS, whole sign-off
     - -5.3 (signoff)
     - -6.6
     - -3.1 (signoff, FF)
     - 0
     - 0 (sampled)
     - 9,530 um2
     - r06_grid_and_trunk
   * - 13a
     - 4dd3ead to 9bfc36a, trunk 0.16 um
     - GDS, whole sign-off
     - +11.0 (signoff)
     - 0
     - +3.4 (signoff, FF)
     - 0
     - 2 V1.S.2 (sampled)
     - 10,302 um2
     - r07_enable_tree
   * - 13b
     - 4a4541f to 9bfc36a, settings of c467f1f
     - GDS, whole sign-off
     - +12.0 (signoff)
     - 0
     - +8.5 (signoff, FF)
     - 0
     - 2 V1.S.2 (sampled)
     - 9,818 um2
     - r07_enable_tree
   * - 14
     - run 13b to 6_2_eco, then 50c4561
     - GDS, whole sign-off, SIGNOFF PASS
     - +16.8 (signoff)
     - 0
     - +7.5 (signoff, FF)
     - 0
     - 0 (sampled)
     - 9,818 um2
     - r08_metal_eco
   * - 15
     - 9ec3af4, clean clone
     - global route (stopped)
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
     - r09_clean_rebuild
   * - 16
     - cb0b22b, clean clone
     - metal ECO (stopped at DRT-1231)
     - -25.9 (ECO stage, routed)
     - not judged
     - +5.0 (ECO stage, routed)
     - 0
     - not run
     - not judged
     - r09_clean_rebuild
   * - 17
     - run 14 to 4_3_dplace, then cb5f737
     - global route
     - -2.3 (global route)
     - not judged
     - +9.5
     - 0
     - not run
     - 9,287 um2
     - r10_scan_order
   * - 18
     - cb5f737, clean clone
     - GDS, whole sign-off, electrical open
     - +13.5 (signoff)
     - 0
     - +8.2 (signoff, FF)
     - 0
     - 0 (sampled)
     - 9,295 um2
     - r09_clean_rebuild
   * - 19
     - run 14 to 3_pdn, fence trial on 9ec3af4
     - global route
     - -44.9 (global route)
     - -280.4
     - not judged
     - 0
     - not run
     - 9,320 um2
     - r11_return_stations
   * - 20
     - run 14 to 4_3_dplace, patch on 9ec3af4
     - global route
     - -49.9 (global route)
     - not judged
     - +5.9
     - 0
     - not run
     - 9,543 um2
     - r12_clock_structure
   * - 21
     - run 14's routed database, patch on 9ec3af4
     - ECO stage up to legalisation
     - +6.0 (ECO stage)
     - not judged
     - not judged
     - not routed
     - not run
     - not judged
     - r13_eco_view
   * - 22
     - run 18 to 4_3_dplace, run 20's patch on 401099b
     - global route
     - +13.5 (global route)
     - 0
     - +5.2
     - 0
     - not run
     - not judged
     - r12_clock_structure
   * - 23
     - 1e97c78, clean clone (c418525 up to detailed routing)
     - GDS, whole sign-off, release 1.0
     - +9.3 (signoff)
     - 0
     - +8.0 (signoff, FF)
     - 0
     - 0 (sampled)
     - 9,200 um2
     - r14_release
   * - 24a to 24d
     - ECO trials on copies of run 23's database, ae92b3b to bdd86da
     - ECO route stage, stopped (DRT-1231, nets left without wires, RSZ-3006)
     - not judged
     - not judged
     - not judged
     - not judged
     - stopped
     - not judged
     - r15_release_1_1
   * - 24e
     - ECO trial on a copy of run 23's database, 2dfc1e5
     - ECO GDS and views
     - +19.9 (ECO extraction)
     - 0
     - +11.5 (ECO extraction, FF)
     - 0
     - 0 (router)
     - not judged
     - r15_release_1_1
   * - 25
     - f36939c clean clone, 9dccd20 from sign-off on
     - GDS of release 1.0 and of the ECO, whole sign-off of both, release 1.1
     - +19.9 (signoff, ECO)
     - 0
     - +11.5 (signoff, ECO, FF)
     - 0
     - 0 (sampled)
     - 9,256 um2
     - r15_release_1_1
   * - 26a
     - grade trial, release 1.1's RTL with the lane gate change, e42332a's flow with the release's ABC script
     - detailed placement at 1.111 ns
     - +52.9
     - 0
     - not judged
     - not routed
     - not run
     - 7,704.9 LVT and 88.5 SLVT (placed)
     - r16_grade_900
   * - 26b
     - as 26a, with the speed script
     - global route at 1.111 ns
     - +48.6 (global route, repaired)
     - 0
     - +8.3 (global route)
     - 0
     - not run
     - not judged
     - r16_grade_900
   * - 27
     - e42332a clean clone; the grade from 6ee8b65, 4372a78, f180420 and d926b10
     - GDS and whole sign-off of releases 1.0 and 1.1; the grade to its ECO stage
     - +7.3 (grade, flow's extraction after the ECO stage)
     - 0
     - +9.0 (grade, flow's extraction, FF)
     - 0
     - 0 (router, grade's detailed route)
     - not judged
     - r16_grade_900
   * - 28
     - 8b5cd23 clean clone; the ECO from d2698ba
     - release 1.0 to GDS and sign-off; release 1.1's ECO to GDS and sign-off
     - +9.3 (release 1.0, sign-off); ECO see record
     - 0
     - +8.0 (release 1.0, sign-off, FF)
     - 0
     - 0
     - 9,200 (release 1.0, sign-off)
     - r17_run_28
   * - 28
     - 8b5cd23 clean clone, the grade
     - the grade to its metal ECO stage, which stood at 27 violations
     - +8.8 (flow's extraction after the ECO stage)
     - 0
     - +7.3 (flow's extraction, FF)
     - 0
     - 27 (router, metal ECO stage)
     - not judged
     - r17_run_28
   * - 29
     - 8408071, on run 28's release 1.1 database
     - sign-off of release 1.1 with the shift clocks related, and ``--release``
     - +5.5 (sign-off)
     - 0
     - +11.6 (sign-off, FF)
     - not run (run 28's route)
     - 0 (sign-off's draw and seeds 1 to 5)
     - 9,253 (sign-off)
     - r18_run_29

The time of CI, whose flows stop at detailed placement, is measured in the
record r19_ci_time, not in this table.
