nfa_release_1_2: the release 1.2 build, with the reset synchronizer change
==========================================================================

Release 1.2 is the cluster laid out again with the reset synchronizers of commit cf790a2 (run ``nfa_cluster_rtl_2``), signed off under the release bars at both levels, with the project's checks, the clock budget page and the hand-off set written again from the new databases. The hand-off SDC files are written with the SPEF read before the constraints, and ``make handoff`` checks their reference pins against sign-off's (commit fb1404b).

The machine started with an empty build folder. The stages were built by make targets from it, on 15 cores and 47 GB, each at the thread count that the flow commits (the tile's flow and the cluster's flow on 8 threads, the ECO rounds on 4, the sign-off runs on 8 and 12):

- ``make signoff-tile`` at commit 8f1563e (the tile's inputs are unchanged since release 1.1), from 03:41:50 UTC: the tile to its views and its sign-off, which passed with the figures of ``nfa_tile_signoff_7``;
- ``make cluster-eco-2`` at commit afe5e6e, from 04:31:20 UTC once the tile's views were written, to 05:08:51 UTC;
- ``make signoff-cluster`` and ``make -j2 checks release-views`` at commit 678d7da, from 05:12:12 UTC. The sign-off failed only its record check, which compares the figures with those recorded for release 1.1, and every check of ``make checks``, ``check-views`` and ``boundary-hold`` passed;
- the figures recorded from that report (commit aa0813e) and ``make signoff-cluster`` again, SIGNOFF PASS, 05:44:44 to 06:00:18 UTC;
- ``make signoff`` at commit 0cf316c, from 06:00:54 to 06:44:30 UTC (43.6 minutes). Every stage was up to date (``tile-synth: up to date`` to ``cluster-eco-2``), so it ran the two sign-offs (``nfa_tile_signoff_8``, ``nfa_cluster_signoff_6``), ``make checks`` and ``release-views``. It ended with exit status 2 for one reason, ``make check-view-transitions``. Every ``CHECK`` line of ``make checks`` and ``release-views`` is the same as in the run at 05:12.

The commits between these steps change the bench, documents, records and the hand-off step, none of them an input of a layout stage.

Stage times
-----------

From ``scripts/stage_times.py`` on the flow's logs, and from the stamps and logs of the later steps::

    tile     synthesis        0.7 min   ended 03:42 UTC
    tile     floorplan        0.7 min   ended 03:43 UTC
    tile     placement        2.9 min   ended 03:46 UTC
    tile     clock tree       2.8 min   ended 03:49 UTC
    tile     global route     2.3 min   ended 03:51 UTC
    tile     detailed route  35.6 min   ended 04:27 UTC
    tile     finish           1.4 min   ended 04:28 UTC
    tile views                          ended 04:31:18 UTC
    cluster  synthesis        0.4 min   ended 04:31 UTC
    cluster  floorplan        0.8 min   ended 04:32 UTC
    cluster  placement        1.7 min   ended 04:34 UTC
    cluster  clock tree       0.8 min   ended 04:35 UTC
    cluster  global route     3.2 min   ended 04:38 UTC
    cluster  detailed route   8.5 min   ended 04:46 UTC
    cluster  finish           1.1 min   ended 04:47 UTC
    ECO round 1                         04:47 to 04:58:04 UTC
    sign-off checks on round 1, round 2 04:58:04 to 05:08:26 UTC
    sign-off checks on round 2          to 05:08:51 UTC
    make signoff: tile sign-off         06:00:54 to 06:10:57 UTC
    make signoff: cluster sign-off      06:10:57 to 06:27:00 UTC
    make signoff: make checks beside the hand-off, check-views, boundary-hold,
      check-view-transitions, clock budget page and picture
                                        06:27:00 to 06:44:30 UTC

The tile took 49.5 minutes to its views, the cluster 37.5 minutes from the views to its released database, and ``make signoff`` on the built folder 43.6 minutes.

Cluster
-------

Global route had no overflow, with setup +16.3 ps at SS and hold met at both corners (the flow's report), and detailed routing was clean. ECO round 1, on the flow's extraction: setup +13.5 ps at SS before it; 6 wire and driver buffers (``eco_wire_slew``: 6 nets with loads over 288 ps), 3 hold buffers, 9 instances new, resized or moved, 9 nets and 113 neighbours routed again; setup +13.8 ps after it. The sign-off's checks on round 1 failed electrical only::

    eco_round_needed: electrical fail
      slew/func/SS: 101 pins over; worst _11119_/A1 0.5327 ns (at most 0.32), _10983_/A1 0.5326 ns (at most 0.32)
    eco_round_needed: second round needed (electrical on the first round)

The worst pins are loads of ``net2241`` (133 pins), whose weak driver round 1 had backed with a BUFx8 beside it, so that the far loads still sat at the end of the whole net. Round 2 put 2 wire buffers on it (loads at 500 to 531 ps before), 1 buffer from ``repair_design`` and 1 hold buffer, and routed 3 nets and 67 neighbours again; setup +12.3 ps at SS after it. The three checks then passed on round 2, so no third round ran and ``build/nfa_cluster/eco2`` took round 2's database. The decision's message names the first round and the second folder, as before.

Sign-off and checks
-------------------

``nfa_tile_signoff_8`` and ``nfa_cluster_signoff_6`` ended in SIGNOFF PASS with 29 and 30 checks under the release bars. ``make checks`` on the released databases::

    CHECK x_reset 0 0 PASS
    CHECK scan_shift_nfa_tile 0 0 PASS
    CHECK scan_shift_nfa_cluster 0 0 PASS
    CHECK vt_share_nfa_tile 11.6 25.0 PASS
    CHECK vt_share_nfa_cluster_top 7.3 25.0 PASS
    CHECK vt_share_nfa_cluster 11.4 25.0 PASS
    CHECK hold_buffers_nfa_tile 1.89 8.0 PASS
    CHECK hold_buffers_nfa_cluster_top 1.95 8.0 PASS
    CHECK clock_insertion_ps 449.4 600.0 PASS
    CHECK clock_skew_ps 67.8 100.0 PASS
    CHECK clock_skew_u_tile0_ps 49.4 80.0 PASS      (each of the eight tiles 49.4)
    CHECK flat_setup_wns_func_SS_ps 12.7 0 PASS
    CHECK flat_hold_wns_func_FF_ps 2.2 0 PASS
    CHECK flat_hold_wns_shift_FF_ps 2.2 0 PASS
    CHECK flat_timing 0 0 PASS

The chains shifted through are 4 of 1,375 and 1,374 flops in the tile, and 915, 915, 914 and 94 in the top. The counts: 11,268 top cells and 214,732 with the eight tiles (``vt_share``), 489 hold buffers in the top.

The hand-off set (``build/handoff``, manifest naming ``nfa_tile_signoff_8``, ``nfa_cluster_signoff_6`` and commit 0cf316c) passed its reference pin check::

    CHECK handoff_reference_nfa_tile_func_core_clk u_config.write_data[3]$_DFF_P_/CLK u_config.write_data[3]$_DFF_P_/CLK PASS
    CHECK handoff_reference_nfa_cluster_func_apb_clk u_apb.request_addr[10]$_DFF_P_/CLK u_apb.request_addr[10]$_DFF_P_/CLK PASS
    CHECK handoff_reference_nfa_cluster_func_core_clk u_rx1.g_entry[1].stored[21]$_DFF_P_/CLK u_rx1.g_entry[1].stored[21]$_DFF_P_/CLK PASS

(and the same in shift mode). ``check-views``: tile 1.0 ps at SS, TT and FF, cluster 6.4, 5.8 and 6.6 ps. ``boundary-hold``: within 2.9 ps in every tile (``u_tile3``, model 58.9 ps, flat 61.8 ps). ``make check-handoff-reference-bad`` failed as it must, on the cluster's functional SDC with the ``apb_clk`` pin named for ``core_clk``.

``make check-view-transitions`` failed at every corner (``view_transitions_SS 41.6``, ``_TT 30.5``, ``_FF 28.2``, tolerance 5 ps)::

    view_transitions_check: cfg_req maximum fall at SS lies 22.6 ps outside the table
    view_transitions_check: scan_en maximum fall at SS lies 29.9 ps outside the table
    view_transitions_check: sym_byte[0] maximum rise at SS lies 41.6 ps outside the table
    view_transitions_check: sym_byte[4] maximum rise at SS lies 18.2 ps outside the table

(and 16 more lines at SS from 5.4 to 40.2 ps, among them ``rst_n`` minimum rise 6.9 ps and ``clk`` maximum 5.6 ps). At TT and FF ``scan_en`` leads::

    view_transitions_check: TT largest excess 30.5 ps (scan_en maximum rise)
    view_transitions_check: FF largest excess 28.2 ps (scan_en maximum rise)

and ``clk`` lies up to 6.0 ps outside (maximum fall at FF). The table is that of release 1.0's cluster, as in release 1.1, where ``rst_n`` and ``sym_stream`` led at 48.4 and 44.5 ps; on this cluster both lie within it at their maximum. What the miss costs in slack at the tile's inputs is measured in run ``nfa_views_3``: no worst slack of the cluster, and at most 10.8 ps of setup and 2.5 ps of hold at a tile input.

Not run: a build from an empty folder in one ``make signoff`` (the steps above ran from an empty folder as separate targets), and the second mutant draw on the new RTL.
