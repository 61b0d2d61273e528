Runs
====

One row for each run that decided something. Times are in ps at the slow corner with the committed constraints, ideal clocks before the clock tree, and areas in um2 including the SRAMs. Cells exclude taps and SRAMs. A commit marked draft is the state of the flow files shortly before that commit.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - cells
   * - :doc:`nfa_tile_synth_1`
     - 2026-12-20
     - 3a3d5d9
     - nfa_tile
     - synthesis
     -
     -
     -
     -
     -
     - 4,804
     - 23,876
   * - :doc:`nfa_tile_floorplan_1`
     - 2026-12-20
     - 30bc9ad draft
     - nfa_tile
     - floorplan (failed)
     -
     -
     -
     -
     -
     - 5,246
     -
   * - :doc:`nfa_tile_place_1`
     - 2026-12-20
     - 30bc9ad draft
     - nfa_tile
     - placement (checks failed)
     -
     -
     -
     -
     -
     - 5,219
     - 22,902
   * - :doc:`nfa_tile_place_2`
     - 2026-12-20
     - 30bc9ad
     - nfa_tile
     - placement
     - 0 (+97.5)
     - 0
     -
     -
     -
     - 5,219
     - 22,902
   * - :doc:`nfa_tile_place_3`
     - 2026-12-20
     - a7e6e8e
     - nfa_tile
     - placement, views
     - 0 (+97.3)
     - 0
     -
     -
     -
     - 5,194
     - 22,784
   * - :doc:`nfa_tile_place_4`
     - 2026-12-20
     - 69f8883
     - nfa_tile
     - placement
     - 0 (+97.6)
     - 0
     -
     -
     -
     - 5,260
     - 23,298
   * - :doc:`nfa_cluster_place_1`
     - 2026-12-20
     - 59aadff
     - nfa_cluster
     - placement
     - 0 (+74.6)
     - 0
     -
     -
     -
     - 1,662
     - 10,070
   * - :doc:`nfa_cluster_place_2`
     - 2026-12-20
     - 5305487
     - nfa_cluster
     - placement, early sign-off
     - 0 (+93.9)
     - 0
     -
     -
     -
     - 1,662
     - 10,087
   * - :doc:`nfa_tile_cts_1`
     - 2026-12-20
     - 7cd5c1e draft
     - nfa_tile
     - clock tree (checks failed)
     -
     -
     - -82.4
     -
     -
     -
     -
   * - :doc:`nfa_tile_cts_2`
     - 2026-12-20
     - 7cd5c1e draft
     - nfa_tile
     - clock tree (checks failed)
     - 0 (+44.7)
     - 0
     - -53.5
     -
     -
     - 5,497
     - 25,229
   * - :doc:`nfa_tile_cts_3`
     - 2026-12-20
     - 7cd5c1e
     - nfa_tile
     - clock tree, setup and hold repair
     - -0.3
     - -0.3
     - -3.7 (fast)
     -
     -
     - 5,497
     -
   * - :doc:`nfa_tile_cts_4`
     - 2026-12-20
     - b57e0a6 draft
     - nfa_tile
     - clock tree (flop spread fixed)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`nfa_tile_route_1`
     - 2026-12-20
     - 7cd5c1e draft
     - nfa_tile
     - detailed route, stopped (SRAM pin access)
     - -17.7 (global route)
     -
     -
     - 0
     -
     -
     -
   * - :doc:`nfa_cluster_cts_1`
     - 2026-12-20
     - 0df9018 draft
     - nfa_cluster
     - clock tree on the placed tile abstract
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`nfa_cluster_cts_2`
     - 2026-12-20
     - 88e866a draft
     - nfa_cluster
     - clock tree, setup and hold repair
     - 0 (+39.3)
     - 0
     - +5.0 (fast)
     -
     -
     -
     -
   * - :doc:`nfa_cluster_route_1`
     - 2026-12-20
     - 88e866a draft
     - nfa_cluster
     - global route, stopped (clock nets)
     -
     -
     -
     - 0
     -
     -
     -
   * - :doc:`nfa_tile_cts_3`
     - 2026-12-20
     - 7cd5c1e draft
     - nfa_tile
     - clock tree
     - -0.3
     - -0.3
     - -3.7
     -
     -
     - 5,497
     - 25,218
   * - :doc:`nfa_tile_route_1`
     - 2026-12-20
     - 11322ca draft
     - nfa_tile
     - global route (detailed route failed)
     - -17.7
     -
     -
     - 0
     -
     - 5,502
     -
   * - :doc:`nfa_tile_cts_4`
     - 2026-12-20
     - b57e0a6 draft
     - nfa_tile
     - clock tree
     - 0 (+6.4)
     - 0
     - -3.0
     -
     -
     - 5,506
     - 25,317
   * - :doc:`nfa_tile_route_2`
     - 2026-12-20
     - 11322ca draft
     - nfa_tile
     - routed, GDS
     - 0 (+9.8)
     - 0
     - -8.0
     - 0
     - 0
     - 5,506
     - 25,331
   * - :doc:`nfa_tile_signoff_1`
     - 2026-12-20
     - 11322ca
     - nfa_tile
     - sign-off (failed)
     - 0 (+3.8)
     - 0
     - -5.2
     -
     - 0
     -
     -
   * - :doc:`nfa_tile_route_3`
     - 2026-12-21
     - 172da4b
     - nfa_tile
     - routed, GDS
     - 0 (+184.5)
     - 0
     - +7.2
     - 0
     - 0
     - 5,521
     - 25,476
   * - :doc:`nfa_tile_signoff_2`
     - 2026-12-21
     - 89f1ffc
     - nfa_tile
     - sign-off (failed: gatesim)
     - 0 (+184.5)
     - 0
     - +7.2
     -
     - 0
     - 5,488
     - 25,478
   * - :doc:`nfa_cluster_eco_1`
     - 2026-12-21
     - 1dd2b4a
     - nfa_cluster
     - ECO, routed, GDS (sign-off routing and slew failed)
     - 0 (+7.4)
     - 0
     - +2.4 (FF)
     -
     - 12,293 (sign-off)
     - 2,033
     - 13,371
   * - :doc:`nfa_cluster_route_2`
     - 2026-12-21
     - ae98f16
     - nfa_cluster
     - routed, GDS, sign-off (failed)
     - -6.2
     - -11.1
     - -13.6
     - 0
     - 0
     - 76,823
     - 13,010
   * - :doc:`nfa_tile_signoff_3`
     - 2026-12-21
     - a37cf65
     - nfa_tile
     - sign-off (SIGNOFF PASS)
     - 0 (+184.5)
     - 0
     - +7.2
     -
     - 0
     - 5,488
     - 25,478
   * - :doc:`nfa_cluster_route_3`
     - 2026-12-21
     - e854011
     - nfa_cluster
     - routed, GDS
     - -1.3
     - -1.3
     - -14.3
     - 0
     - 0
     - 76,897
     - 14,161
   * - :doc:`nfa_tile_route_4`
     - 2026-12-21
     - 35173d8
     - nfa_tile
     - routed, GDS, views
     - +100.0
     - 0
     - +3.7
     - 0
     - 0
     -
     - 25,431
   * - :doc:`nfa_tile_signoff_4`
     - 2026-12-21
     - 3e99144
     - nfa_tile
     - SIGNOFF PASS, 29 checks
     - +100.0
     - 0
     - +3.7
     - 0
     - 0
     -
     - 25,433
   * - :doc:`nfa_cluster_cts_3`
     - 2026-12-21
     - 32c1816
     - nfa_cluster
     - global route (trunk experiment)
     - +34.0
     - 0
     - -10.9
     - 0
     -
     -
     -
   * - :doc:`nfa_cluster_route_4`
     - 2026-12-21
     - e6c32a9
     - nfa_cluster
     - routed, GDS, one ECO round
     - +34.7
     - 0
     - +8.2
     - 0
     - 0
     -
     -
   * - :doc:`nfa_cluster_signoff_1`
     - 2026-12-21
     - 5ce8b62
     - nfa_cluster
     - ECO, sign-off (failed: output setup)
     - -17.3
     - -132.0
     - +6.4
     - 0
     - 0
     - 76,894
     - 13,767
   * - :doc:`nfa_cluster_signoff_2`
     - 2026-12-21
     - 2ba9183
     - nfa_cluster
     - second ECO, sign-off (SIGNOFF PASS)
     - 0 (+13.1)
     - 0
     - +7.6
     - 0
     - 0
     - 76,894
     - 13,771
   * - :doc:`nfa_cluster_rtl_1`
     - 2026-12-21
     - 9527412
     - nfa_cluster
     - RTL checks (failed: second mutant draw)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`nfa_tile_route_5`
     - 2026-12-21
     - ebccb30
     - nfa_tile
     - routed, GDS, views (release build)
     - +100.0
     - 0
     - +3.7
     - 0
     - 0
     -
     - 25,431
   * - :doc:`nfa_tile_signoff_5`
     - 2026-12-21
     - c619d00
     - nfa_tile
     - SIGNOFF PASS with --release, 29 checks
     - +100.0
     - 0
     - +3.7
     - 0
     - 0
     -
     - 25,433
   * - :doc:`nfa_cluster_route_5`
     - 2026-12-21
     - c619d00
     - nfa_cluster
     - routed, GDS, two ECO rounds (release build)
     - +34.1
     - 0
     - +4.9
     - 0
     - 0
     -
     - 11,737
   * - :doc:`nfa_cluster_signoff_3`
     - 2026-12-21
     - 32a9fd3
     - nfa_cluster
     - SIGNOFF PASS with --release, 30 checks
     - +34.8
     - 0
     - +4.9
     - 0
     - 0
     - 81,517
     - 11,737
   * - :doc:`nfa_cluster_signoff_4`
     - 2026-12-21
     - ff3b83e
     - nfa_cluster
     - ECO rounds of 72e0276, SIGNOFF PASS with --release, 30 checks
     - +32.3
     - 0
     - +8.0
     - 0
     - 0
     - 81,517
     - 11,731
   * - :doc:`nfa_views_1`
     - 2026-12-22
     - ba4482b
     - both
     - views rewritten on the layout of nfa_cluster_signoff_4; check-views 7.5 ps worst (was 12.1, fail), boundary hold within 2.0 ps (was 22.9)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`nfa_cluster_route_6`
     - 2026-12-22
     - ba4482b, 76d26fd, 0bff9cd
     - nfa_cluster
     - rebuilt on the views of release 1.1; three ECO rounds by hand, figures run of all 12 groups passing on the third
     - +31.8
     - 0
     - +9.5
     - 0
     - 0
     - 81,517
     -
   * - :doc:`nfa_tile_signoff_6`
     - 2026-12-22
     - 77e9a5b
     - nfa_tile
     - layout of nfa_tile_route_5, SIGNOFF PASS with --release, 29 checks
     - +100.0
     - 0
     - +3.7
     - 0
     - 0
     -
     - 25,433
   * - :doc:`nfa_release_1_1`
     - 2026-12-22
     - d1b593d
     - both
     - make signoff from an empty build folder, 2 h 17 min; both levels PASS, every own check passes, check-view-transitions fails (48.4 ps)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`nfa_tile_signoff_7`
     - 2026-12-22
     - d1b593d
     - nfa_tile
     - SIGNOFF PASS with --release, 29 checks
     - +100.0
     - 0
     - +3.7
     - 0
     - 0
     -
     - 25,433
   * - :doc:`nfa_cluster_signoff_5`
     - 2026-12-22
     - d1b593d
     - nfa_cluster
     - two ECO rounds of fdd23e4, SIGNOFF PASS with --release, 30 checks
     - +29.1
     - 0
     - +9.5
     - 0
     - 0
     - 81,517
     - 11,725
   * - :doc:`nfa_views_2`
     - 2026-12-22
     - d1b593d
     - both
     - transition table against the release cluster: 48.4 ps outside (rst_n); slack at tile inputs moves at most 6.6 ps with a table from that cluster; a cluster rebuilt on that table lay 53.8 ps outside it
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`nfa_cluster_rtl_2`
     - 2026-12-23
     - 15e5a4e
     - nfa_cluster
     - RTL checks: reset synchronizers, twelve bench runs pass, mutants 29 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`nfa_tile_signoff_8`
     - 2026-12-23
     - 0cf316c
     - nfa_tile
     - SIGNOFF PASS with --release, 29 checks
     - +100.0
     - 0
     - +3.7
     - 0
     - 0
     -
     - 25,433
   * - :doc:`nfa_cluster_signoff_6`
     - 2026-12-23
     - 0cf316c
     - nfa_cluster
     - reset synchronizers of cf790a2, two ECO rounds, SIGNOFF PASS with --release, 30 checks
     - +11.4
     - 0
     - +8.1
     - 0
     - 0
     - 81,517
     - 11,268
   * - :doc:`nfa_release_1_2`
     - 2026-12-23
     - 0cf316c
     - both
     - release 1.2 build; make signoff exit 2 on check-view-transitions (41.6 ps) alone; flat +12.7 / +2.2 ps, insertion 449.4 ps, skew 67.8 ps
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`nfa_views_3`
     - 2026-12-23
     - 1a89423
     - both
     - cost of the transition table's miss on release 1.2's cluster: no worst slack moves; at a tile input setup at most -10.8 ps, hold at most -2.5 ps
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`nfa_budget_1`
     - 2026-12-23
     - 90eebb7
     - both
     - first transition budget, make signoff from empty; both sign-offs PASS; check-view-transitions passes; check-views (scan_in setup 16.0 ps) and boundary-hold (5.6 ps) fail
     - +40.0
     - 0
     - +8.0
     - 0
     - 0
     - 81,517
     - 11,297
   * - :doc:`nfa_tile_signoff_9`
     - 2026-12-23
     - 3670af1
     - nfa_tile
     - SIGNOFF PASS with --release, 29 checks, in make signoff from empty
     - +100.0
     - 0
     - +3.7
     - 0
     - 0
     -
     - 25,433
   * - :doc:`nfa_cluster_signoff_7`
     - 2026-12-23
     - 3670af1
     - nfa_cluster
     - transition budget of 3670af1, one ECO round, SIGNOFF PASS with --release, 30 checks
     - +36.8
     - 0
     - +4.8
     - 0
     - 0
     - 81,517
     - 11,436
   * - :doc:`nfa_release_1_3`
     - 2026-12-23
     - 3670af1
     - both
     - release 1.3: one make signoff from empty in 1 h 55 min; exit 2 on check-view-transitions alone (sym_byte floor at SS, 5.5 ps); flat +36.1 / +3.2 ps, insertion 437.7 ps, skew 68.2 ps
     -
     -
     -
     -
     -
     -
     -
