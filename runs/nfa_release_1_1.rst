nfa_release_1_1: the release 1.1 build, one make signoff from an empty build folder
===================================================================================

``make signoff`` as one command, from an empty build folder, on the machine of 15 cores and 47 GB, started at 14:59:03 UTC on 2026-12-22 and ended at 17:16:11 UTC: 2 h 17 min of wall time (``/usr/bin/time``: 2:17:08, largest process 11.7 GB). It ran at commit d1b593d: the checkout was moved to 3d2c3ef at the end of the first ECO round, which adds only the recorded figures of ``runs/signoff.csv`` (read by the cluster's sign-off, never by a stage), so every database and view comes from the files of d1b593d. The thread count of every stage is the committed one (the tile's flow and the cluster's flow on 8 threads, the ECO rounds on 4, the sign-off runs on 8 and 12).

It ended with exit status 2, for one reason: ``make check-view-transitions`` failed in the last step (below, and run ``nfa_views_2``). Both sign-offs passed under ``--release``, every check of ``make checks`` passed, and ``check-views`` and ``boundary-hold`` passed on the hand-off set.

Three earlier starts on this machine were not counted. At 4001555 the tile's synthesis steps ran side by side under make's jobserver, and the netlist's reader started before Yosys had written it (fixed in e91b17f by ``-j1`` for the flow's own make). At 8b35e3e the first ECO round stopped when ``repair_design``'s buffers had taken loads off a net that the wire-slew list named (fixed in fdd23e4). The start at fdd23e4 was stopped after three minutes, because its route and ECO stamps would have counted the tile's GDS only once make read its files after the tile was built, and so routed the cluster a second time in the later steps (fixed in d1b593d).

Stage times
-----------

The flow's stages from ``scripts/stage_times.py`` on the flow's logs (the sum of each stage's steps, and the time its last log was written); the ECO rounds, the views and the sign-offs from the times of their stamps and reports::

    tile     synthesis        0.8 min   ended 14:59 UTC
    tile     floorplan        0.9 min   ended 15:00 UTC
    tile     placement        3.1 min   ended 15:03 UTC
    tile     clock tree       3.1 min   ended 15:07 UTC
    tile     global route     2.5 min   ended 15:10 UTC
    tile     detailed route  36.1 min   ended 15:46 UTC
    tile     finish           2.1 min   ended 15:48 UTC
    tile views (three corners, plain and derated)     ended 15:51:34 UTC
    tile sign-off, beside the cluster's flow          15:51 to 16:02:20 UTC
    cluster  synthesis        0.5 min   ended 15:52 UTC
    cluster  floorplan        1.0 min   ended 15:53 UTC
    cluster  placement        2.6 min   ended 15:55 UTC
    cluster  clock tree       1.0 min   ended 15:56 UTC
    cluster  global route     5.2 min   ended 16:02 UTC
    cluster  detailed route  11.3 min   ended 16:13 UTC
    cluster  finish           1.5 min   ended 16:14:57 UTC
    ECO round 1                         16:14:57 to 16:27:43 UTC
    sign-off checks on round 1, round 2 16:27:43 to 16:38:31 UTC
    sign-off checks on round 2          to 16:39:01 UTC
    cluster sign-off                    16:39:01 to 16:54:28 UTC
    make checks beside the hand-off, check-views, boundary-hold,
      check-view-transitions, clock budget page and picture
                                        16:54:30 to 17:16:11 UTC

So: the tile to its views in 52.5 minutes, the cluster from the views to its released database in 47.5 minutes, the cluster's sign-off in 15.5 minutes and the last step in 21.7 minutes. ``scripts/stage_times.py`` fails on the ECO rounds' logs, which carry no elapsed-time line, so their times come from their stamps.

Tile
----

The tile came out as in every earlier build: 25,433 cells, detailed routing clean, and a sign-off whose figures equal those of ``nfa_tile_signoff_5`` and ``nfa_tile_signoff_6`` (run ``nfa_tile_signoff_7``).

Cluster
-------

The cluster's tree and routing repeat ``nfa_cluster_route_6`` line for line (tile flops 193.3 to 250.1 ps behind the tile's ``clk`` pin from the slow view; tree 436 clock buffers of 75.5 um2, global route 429 of 74.8 um2; 237 hold buffers and 1 more at global route; global route without overflow, M4 51.22%; detailed route clean, 9 min 53 s in the router). The ECO rounds ran as commit fdd23e4 has them.

Round 1, on the flow's own extraction: setup 14.1 ps short at SS before it; 14 wire and driver buffers from the extraction (``eco_wire_slew``: 14 nets with loads over 288 ps), then 3 cells resized and 1 hold buffer; 18 instances new, resized or moved, 23 nets and 199 of their neighbours routed again, clean; after it setup +28.2 ps at SS and hold +9.2 ps at FF (its own report).

The sign-off's parasitics, slack and electrical checks on round 1 failed electrical only, so round 2 ran on the sign-off's extraction::

    eco_round_needed: electrical fail
      slew/func/SS: 6 pins over; worst _11423_/A 0.3581 ns (at most 0.32), _11061_/B3 0.3581 ns (at most 0.32)
    eco_round_needed: second round needed (electrical on the first round)

Round 2 put 4 wire buffers on nets whose drivers round 1 had strengthened (``_04642_``, ``net2059``, ``net2168``, ``net2454``), routed them and 61 neighbours clean, and left setup +29.0 ps and hold +9.2 ps. The three checks then passed on it, so no third round ran and ``build/nfa_cluster/eco2`` took round 2's database (its ``round.txt`` lists the decisions). The message of ``scripts/eco_round_needed.py`` still speaks of the first round and the second folder whatever the round; the decision it returns is the one used.

Sign-off and checks
-------------------

``nfa_tile_signoff_7`` and ``nfa_cluster_signoff_5`` ended in SIGNOFF PASS with 29 and 30 checks under the release bars; the cluster's record check passed against the figures of commit 3d2c3ef. ``make checks`` on the released databases::

    CHECK x_reset 0 0 PASS
    CHECK scan_shift_nfa_tile 0 0 PASS
    CHECK scan_shift_nfa_cluster 0 0 PASS
    CHECK vt_share_nfa_tile 11.6 25.0 PASS
    CHECK vt_share_nfa_cluster_top 9.8 25.0 PASS
    CHECK vt_share_nfa_cluster 11.5 25.0 PASS
    CHECK hold_buffers_nfa_tile 1.89 8.0 PASS
    CHECK hold_buffers_nfa_cluster_top 2.58 8.0 PASS
    CHECK clock_insertion_ps 444.6 600.0 PASS
    CHECK clock_skew_ps 72.2 100.0 PASS
    CHECK clock_skew_u_tile0_ps 49.4 80.0 PASS      (each of the eight tiles 49.4)
    CHECK flat_setup_wns_func_SS_ps 28.7 0 PASS
    CHECK flat_hold_wns_func_FF_ps 3.3 0 PASS
    CHECK flat_hold_wns_shift_FF_ps 3.3 0 PASS
    CHECK flat_timing 0 0 PASS
    checks passed

The scan shift ran through all 36 chains (tile chains 1,375, 1,375, 1,375 and 1,374 flops; top chains 32 to 34 of 914 and chain 35 of 92).

The hand-off set (manifest naming ``nfa_tile_signoff_7``, ``nfa_cluster_signoff_5`` and commit 3d2c3ef) and its checks::

    CHECK views_nfa_tile_SS_ps 1.0 10 PASS    (TT 1.0, FF 1.0)
    CHECK views_nfa_cluster_SS_ps 6.9 10 PASS (TT 6.2, FF 6.4)
    CHECK views 0 0 PASS
    CHECK boundary_hold 2.5 5 PASS
    CHECK view_transitions_SS 48.4 5 FAIL
    CHECK view_transitions_TT 46.9 5 FAIL
    CHECK view_transitions_FF 46.0 5 FAIL
    release-views failed: check-view-transitions

At SS the cluster's largest difference is hold at ``scan_in[14]`` (model -96.6 ps, flat -103.5 ps), its setup at ``scan_in[27]`` 5.8 ps and its clock-to-output at ``m_axis_tdata[55]`` 4.4 ps; the tile scan outputs lie within that. Hold at ``sym_byte`` through the tile's fast view against flat, at FF (ps)::

    tile      model     flat  difference
    u_tile0    62.3     64.2       -1.9
    u_tile1    45.3     45.8       -0.5
    u_tile2    54.9     55.6       -0.7
    u_tile3    49.6     52.1       -2.5
    u_tile4    47.1     48.6       -1.5
    u_tile5    40.3     40.0        0.3
    u_tile6    47.5     46.8        0.7
    u_tile7    49.0     51.3       -2.3

The clock budget page and the cluster's picture in ``doc/`` were written by this run.
