Release notes
=============

Release 1.1
-----------

Release 1.1 changes the timing views of both levels and rebuilds the cluster on them. The RTL, the targets and the limits are those of release 1.0; the tile's layout is that of release 1.0 (run ``nfa_tile_route_5``).

What changed, and why:

- The views' setup and hold checks carry the on-chip variation of the constraints (review finding C10). ``write_timing_model`` sets every derate aside, so the views of release 1.0 timed the paths inside both levels without variation, while flat timing derates every cell and wire, and the level above derates a view's delay arcs but never its checks. Through the tile's fast view, hold at ``sym_byte`` read 19.4 to 22.9 ps better than flat, on the unsafe side, and the cluster's flow and sign-off time the tile boundary through that view. Each corner is now written twice, from the kit's Liberty and from derated copies of it and of the SPEF's resistances (``make derated-libs``, ``flow/common/derated_spef.tcl``), and the checks of the second are merged into the first (``scripts/merge_view_checks.py``). Commits da9e504, 77e9a5b and ba4482b.
- The tile's views carry the edges that the cluster delivers (finding C8): the trunk's transition at ``clk`` and the spine's pin buffers' transitions at the data and scan inputs, set on the ports, from a table generated on an extracted cluster (``make view-transitions``, Specification, Clocking, tile views). Commit da9e504.
- ``make check-views`` compares the views with flat timing that keeps its derates; ``make boundary-hold`` became a check (view and flat within 5 ps, with a bad input); ``make check-view-transitions`` holds a cluster to the transition table (within 5 ps, with a bad input).
- The cluster was rebuilt on the new views. Its second ECO round runs only where the sign-off's parasitics, slack and electrical checks fail on the first round's database (finding C5, ``scripts/eco_round_needed.py``).
- ``make signoff`` is the release in one command: both levels to GDS, both sign-offs under ``--release``, the project's checks, the hand-off set with its manifest, and ``check-views``, ``boundary-hold`` and ``check-view-transitions`` on it (``release-views``).

Figures: the views were judged on the layout of release 1.0 (run ``nfa_views_1``); the cluster rebuilt on them has not yet been signed off.

Release 1.0
-----------

Both levels signed off under ``--release`` (``nfa_tile_signoff_5``, ``nfa_cluster_signoff_4``) on a build from an empty build folder, with the designed clock trunk, the tile boundary hold budget and the hand-off set (commit 1a87fb7 and before). Its views missed ``make check-views`` at SS by up to 12.1 ps (run ``nfa_views_1``).
