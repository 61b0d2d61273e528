Release notes
=============

Release 1.3
-----------

Release 1.3 writes the tile's timing views on a transition budget at the tile's inputs and lays the cluster out again on them. The RTL, the tile's layout and the targets are those of release 1.2. One ``make signoff`` at commit 3670af1 built both levels from an empty build folder in 1 h 55 min and signed them off (run ``nfa_release_1_3``).

What changed, and why:

- The tile's views took the edges at its inputs from a table measured on one cluster, and every cluster rebuilt on them lay outside it at other inputs (release 1.2: 41.6 ps at ``sym_byte[0]``). The table is now a budget of floors and ceilings (``constraints/nfa_tile.view_transitions.tcl``; Specification, Clocking, tile views), and each view carries the ceilings as the Liberty ``max_transition`` of its pins, which the cluster's ``repair_design`` and sign-off's electrical check hold (commits 90eebb7 and 3670af1). The cluster repaired the long nets at ``rst_n`` (331.7 ps at SS in release 1.2, over the cells' 320 ps; now 84.5 ps), ``scan_en``, ``sym_stream`` and ``rpt_credit``, and the slow ``sym_byte`` and ``scan_in`` edges whose spread between tiles the views read as pessimism (run ``nfa_budget_1``).
- ``make view-transitions`` writes a measured table to the build folder instead of the constraints.

Figures, from ``nfa_release_1_3``: both levels in SIGNOFF PASS under ``--release`` (``nfa_tile_signoff_9``, 29 checks, the figures of release 1.2; ``nfa_cluster_signoff_7``, 30 checks): cluster setup +36.8 ps at SS and hold +4.8 ps (release 1.2: +11.4 and +8.1), flat setup +36.1 ps and hold +3.2 ps (release 1.2: +12.7 and +2.2), clock insertion 437.7 ps and core-domain skew 68.2 ps, 111.0 mW, 214,900 cells. ``check-views`` passes at both levels (tile 1.0 ps, cluster at most 7.3 ps) and ``boundary-hold`` agrees within 2.7 ps. Open: ``check-view-transitions`` fails by 0.5 ps beyond its tolerance, the repaired ``sym_byte[0]`` and ``sym_byte[1]`` nets delivering 11.5 ps edges at SS under the 17.0 ps floor.

Release 1.2
-----------

Release 1.2 changes the cluster's reset synchronizers and lays the cluster out again on them. The tile's RTL, its layout and the targets are those of release 1.1. The release databases were built from an empty build folder, stage by stage, and ``make signoff`` at commit 0cf316c signed both levels off and wrote the checks and the hand-off set on them (run ``nfa_release_1_2``).

What changed, and why:

- A reset pulse with no clock edge inside it (a stopped clock, power-up, or an APB reset shorter than an ``apb_clk`` period) left the port gates open one cycle before the synchronous reset had cleared the registers behind them, and held the spine's reset for two cycles only, less than the tiles' reset needs two cycles behind it. The synchronous reset now lasts at least four cycles after the release, and a third set and reset flip-flop gates ``s0_axis_tready``, ``s1_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` until one edge after it, the seventh after the release (Interface, Cluster ports; Specification, Resets). Commit cf790a2, run ``nfa_cluster_rtl_2``. The bench has two more runs, ``core_clock_stop`` and ``reset_between_edges``, which fail on the former synchronizers (commit 15e5a4e).
- The hand-off SDC files are written with the SPEF read before the constraints and with the clock gates' views that sign-off uses, so their reference pins are the registers that sign-off takes at SS. ``make handoff`` checks each one against sign-off's own constraints (commit fb1404b). Before, the tile's files named ``u_config.g_word[68].g_stored.stored[10]`` and ``reset_n`` where sign-off took ``u_config.write_data[3]``.
- ``make test`` runs the sign-off command's coverage check on both levels and the tile's mutants (commit 0195926).
- The specification corrects the rule for a stream that no tile follows and fills eight gaps (commit ba3d592).

Figures, from ``nfa_release_1_2``: both levels in SIGNOFF PASS under ``--release`` (``nfa_tile_signoff_8``, 29 checks, the figures of release 1.1; ``nfa_cluster_signoff_6``, 30 checks): cluster setup +11.4 ps at SS and hold +8.1 ps at FF (release 1.1: +29.1 and +9.5), flat setup +12.7 ps and hold +2.2 ps (release 1.1: +28.7 and +3.3), clock insertion 449.4 ps and core-domain skew 67.8 ps (release 1.1: 444.6 and 72.2), 111.02 mW, 214,732 cells. ``check-views`` passes at both levels (tile 1.0 ps, cluster at most 6.6 ps), ``boundary-hold`` agrees within 2.9 ps, and the hand-off's reference pins are sign-off's. Open: ``check-view-transitions`` fails, the cluster's edges lying up to 41.6 ps outside the table that the views were written with (``sym_byte[0]`` at SS), which moves no worst slack and the setup at a tile input by at most 10.8 ps (run ``nfa_views_3``).

Release 1.1
-----------

Release 1.1 changes the timing views of both levels and rebuilds the cluster on them. The RTL, the targets and the limits are those of release 1.0, and the tile's layout equals that of release 1.0 in every figure. The release databases were built by one ``make signoff`` from an empty build folder at commit d1b593d in 2 h 17 min (run ``nfa_release_1_1``).

What changed, and why:

- The views' setup and hold checks carry the on-chip variation of the constraints (review finding C10). ``write_timing_model`` sets every derate aside, so the views of release 1.0 timed the paths inside both levels without variation, while flat timing derates every cell and wire, and the level above derates a view's delay arcs but never its checks. Through the tile's fast view, hold at ``sym_byte`` read 19.4 to 22.9 ps better than flat, on the unsafe side, and the cluster's flow and sign-off time the tile boundary through that view. Each corner is now written twice, from the kit's Liberty and from derated copies of it and of the SPEF's resistances (``make derated-libs``, ``flow/common/derated_spef.tcl``), and the checks of the second are merged into the first (``scripts/merge_view_checks.py``). Commits da9e504, 77e9a5b and ba4482b.
- The tile's views carry the edges that the cluster delivers (finding C8): the trunk's transition at ``clk`` and the spine's pin buffers' transitions at the data and scan inputs, set on the ports, from a table generated on an extracted cluster (``make view-transitions``, Specification, Clocking, tile views). Commit da9e504.
- ``make check-views`` compares the views with flat timing that keeps its derates; ``make boundary-hold`` became a check (view and flat within 5 ps, with a bad input); ``make check-view-transitions`` holds a cluster to the transition table (within 5 ps, with a bad input).
- The cluster was rebuilt on the new views. A further ECO round runs only where the sign-off's parasitics, slack and electrical checks fail on the previous round's database, three rounds at most (finding C5, ``scripts/eco_round_needed.py``, commit 29ce086). Each round now buffers, on the extracted parasitics, the loads at the end of long wires and the nets of drivers too weak for them, which the estimates of ``repair_design`` do not see (commits 76d26fd, 0bff9cd and fdd23e4), reroutes the nets beside its changes, and retries the router after a pin without an access point (commit 6c0aed7).
- ``make signoff`` runs the flow's own make with ``-j1`` (commit e91b17f), and its stamps no longer depend on the moment make reads its files (commit d1b593d), so that the one command builds each stage once.
- ``make signoff`` is the release in one command: both levels to GDS, both sign-offs under ``--release``, the project's checks, the hand-off set with its manifest naming the runs and the commit, ``check-views``, ``boundary-hold`` and ``check-view-transitions`` on it, the clock budget page and the cluster's picture (``release-views``).

Figures, from ``nfa_release_1_1``: both levels in SIGNOFF PASS under ``--release`` (``nfa_tile_signoff_7``, 29 checks; ``nfa_cluster_signoff_5``, 30 checks): cluster setup +29.1 ps at SS and hold +9.5 ps at FF (release 1.0: +32.3 and +8.0), flat setup +28.7 ps and hold +3.3 ps (release 1.0: +32.0 and +2.9), clock insertion 444.6 ps and core-domain skew 72.2 ps (release 1.0: 437.8 and 79.8), 111.07 mW. ``check-views`` passes at both levels (tile 1.0 ps, cluster at most 6.9 ps; release 1.0 failed at 12.1 ps), and ``boundary-hold`` agrees within 2.5 ps (release 1.0: 19.4 to 22.9 ps). Open: ``check-view-transitions`` fails, the rebuilt cluster's edges at ``rst_n``, ``scan_en``, ``sym_stream`` and ``sym_byte`` lying up to 48.4 ps outside the table that the views were written with; with a table from that cluster the slack at a tile input moves by at most 6.6 ps, and a cluster rebuilt on views from that table lay up to 53.8 ps outside it at other inputs (run ``nfa_views_2``).

Release 1.0
-----------

Both levels signed off under ``--release`` (``nfa_tile_signoff_5``, ``nfa_cluster_signoff_4``) on a build from an empty build folder, with the designed clock trunk, the tile boundary hold budget and the hand-off set (commit 1a87fb7 and before). Its views missed ``make check-views`` at SS by up to 12.1 ps (run ``nfa_views_1``).
