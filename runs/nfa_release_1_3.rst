nfa_release_1_3: the release 1.3 build, on the transition budget, by one make signoff from an empty folder
==========================================================================================================

Release 1.3 writes the tile's views on the transition budget of commit 3670af1 (``constraints/nfa_tile.view_transitions.tcl``; Specification, Clocking, tile views), with its ceilings as pin limits in the views, and lays the cluster out again on them. The tile's RTL, layout and figures are those of release 1.2.

``make signoff`` ran as one command at commit 3670af1 from an empty build folder, on 15 cores and 47 GB, each stage at the thread count that the flow commits, from 12:15:09 to 14:09:50 UTC (1 h 54.7 min of wall time). For part of that time a second build of the same cluster ran beside it in another folder. It ended with exit status 2 for one reason, ``make check-view-transitions``; everything else passed: both sign-offs (``nfa_tile_signoff_9``, ``nfa_cluster_signoff_7``, SIGNOFF PASS under ``--release``, 29 and 30 checks, the cluster's record check against the figures recorded from the first budget's build, commit 901934c), ``make checks``, the hand-off set, ``check-views``, ``boundary-hold``, the clock budget page and the picture. The page and its figures were written again afterwards by ``make clock-budget`` with ``HANDOFF_RUN_CLUSTER=nfa_cluster_signoff_7`` on the same databases, since the run names in ``flow/handoff.mk`` still named release 1.2's runs.

Stage times
-----------

From ``scripts/stage_times.py`` on the flow's logs and from the stamps::

    tile     synthesis        0.7 min   ended 12:15 UTC
    tile     floorplan        0.8 min   ended 12:16 UTC
    tile     placement        3.4 min   ended 12:20 UTC
    tile     clock tree       3.1 min   ended 12:23 UTC
    tile     global route     2.8 min   ended 12:26 UTC
    tile     detailed route  37.2 min   ended 13:04 UTC
    tile     finish           1.6 min   ended 13:05 UTC
    tile views                          ended 13:08:09 UTC
    cluster  synthesis        0.5 min   ended 13:08 UTC
    cluster  floorplan        1.2 min   ended 13:09 UTC
    cluster  placement        3.0 min   ended 13:13 UTC
    cluster  clock tree       1.4 min   ended 13:14 UTC
    cluster  global route     4.0 min   ended 13:18 UTC
    cluster  detailed route   8.5 min   ended 13:26 UTC
    cluster  finish           1.1 min   ended 13:28 UTC
    ECO round 1 and the sign-off checks on it  to 13:39:23 UTC
    cluster sign-off                    13:39:23 to 13:53:07 UTC
    make checks beside the hand-off and release-views   13:53:07 to 14:09:50 UTC

Cluster
-------

Global route: setup +11.4 ps at SS, hold +1.1 ps at FF (the flow's report). ECO round 1, on the flow's extraction: before it setup +34.5 ps at SS and hold -6.0 ps at FF (TNS -33.9 ps); after it +34.2 ps and +5.1 ps. The sign-off's parasitics, slack and electrical checks passed on round 1 (setup 0.036842 ns, hold 0.004795 ns), so no second round ran and ``build/nfa_cluster/eco2`` took round 1's database.

Sign-off and checks
-------------------

``nfa_tile_signoff_9``: SIGNOFF PASS, 29 checks, setup +100.0 ps, hold +3.7 ps, 13.586 mW, 25,433 cells (release 1.2's figures). ``nfa_cluster_signoff_7``: SIGNOFF PASS, 30 checks, setup +36.8 ps at SS, hold +4.8 ps, 111.0 mW, cell area 1846.1 um2. Excerpts in ``runs/signoff_excerpts/``. ``make checks``::

    CHECK x_reset 0 0 PASS
    CHECK scan_shift_nfa_tile 0 0 PASS
    CHECK scan_shift_nfa_cluster 0 0 PASS
    CHECK vt_share_nfa_tile 11.6 25.0 PASS
    CHECK vt_share_nfa_cluster_top 7.2 25.0 PASS
    CHECK vt_share_nfa_cluster 11.4 25.0 PASS
    CHECK hold_buffers_nfa_tile 1.89 8.0 PASS
    CHECK hold_buffers_nfa_cluster_top 1.82 8.0 PASS
    CHECK clock_insertion_ps 437.7 600.0 PASS
    CHECK clock_skew_ps 68.2 100.0 PASS
    CHECK clock_skew_u_tile0_ps 49.4 80.0 PASS      (each of the eight tiles 49.4)
    CHECK flat_setup_wns_func_SS_ps 36.1 0 PASS
    CHECK flat_hold_wns_func_FF_ps 3.2 0 PASS
    CHECK flat_hold_wns_shift_FF_ps 3.2 0 PASS
    CHECK flat_timing 0 0 PASS

Counts: 11,436 top cells and 214,900 with the eight tiles (``vt_share``). Hand-off views: ``CHECK views_nfa_tile_SS_ps 1.0 10 PASS`` (TT and FF 1.0), ``CHECK views_nfa_cluster_SS_ps 7.3 10 PASS`` (TT 6.4, FF 6.3). Boundary hold::

    u_tile0      97.7    100.4       -2.7 PASS
    ...                                        (the others -2.6 to -0.8)
    CHECK boundary_hold 2.7 5 PASS

View transitions::

    view_transitions_check: sym_byte[0] minimum rise at SS lies 5.3 ps outside the table
    view_transitions_check: sym_byte[1] minimum rise at SS lies 5.5 ps outside the table
    CHECK view_transitions_SS 5.5 5 FAIL
    CHECK view_transitions_TT 3.2 5 PASS
    CHECK view_transitions_FF 3.4 5 PASS

The ceilings held: at SS ``sym_byte`` reaches 36.1 ps at most (45 ps ceiling; 84.6 ps in release 1.2), ``scan_in`` 11.2 ps (16), ``rst_n`` 84.5 ps (120; 331.7 ps in release 1.2), ``clk`` 30.9 to 49.4 ps. The repaired ``sym_byte`` nets end in strong buffers, whose edges (11.5 to 13.2 ps at SS) lie under the 17.0 ps floor that the budget set at SS; the floor of the other repaired inputs, 14.0 / 11.0 ps, would hold them. The ``view_transitions`` row of the pending list.
