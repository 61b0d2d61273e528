Release notes
=============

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
