nfa_views_3: what the transition table's miss costs on the cluster of release 1.2
=================================================================================

``make check-view-transitions`` failed in ``nfa_release_1_2``: the cluster delivers edges up to 41.6 ps outside the table that the tile's views are written with (``sym_byte[0]`` maximum rise at SS; ``scan_en`` up to 30.5 ps, ``cfg_req`` 22.6 ps). This run bounds what that costs, as ``nfa_views_2`` did for release 1.1, on the release build folder and outside the committed flow:

- ``tclsh scripts/view_transitions_table.tcl nfa_cluster_signoff_6 TABLE build/view_transitions/run/{SS,TT,FF}.log``, on the measurement of the release run (``view_transitions_table: 81 ports at SS, TT and FF``);
- the tile's views written from that table with ``flow/nfa_tile/views.tcl``, three corners, plain and derated, merged by ``scripts/merge_view_checks.py``, in a detached worktree of commit 1a89423 whose table alone was replaced, into a folder outside ``build/`` (2 threads a session; the views carry no thread-dependent figure);
- ``signoff run signoff/nfa_cluster.toml --only slack -D tile=THOSE_VIEWS``: all 36 slack items equal those of ``nfa_cluster_signoff_6`` to the last digit (setup +11.4 ps at SS, hold +8.1 ps at FF);
- ``scripts/view_pin_slack.tcl`` at SS and FF with the release views and with these.

The largest moves at the tile's inputs, worst over the eight tiles, in ps::

    corner  port          setup, release  setup, new   change   hold, release  hold, new  change
    SS      sym_byte[0]   745.1           734.3        -10.8    143.5          143.2      -0.3
    SS      cfg_req       655.3           650.0         -5.3    188.3          187.2      -1.1
    SS      sym_byte[2]   785.5           782.8         -2.7    147.0          144.5      -2.5
    FF      sym_byte[0]   953.8           949.2         -4.6     42.5           41.9      -0.6
    FF      sym_byte[2]   963.8           962.6         -1.2     45.2           43.8      -1.4

Every other input moves by less than 2.0 ps of hold, and its setup by less than 5 ps where it drops; ``scan_en`` has no timed check in functional mode. So on this layout the miss moves setup at a tile input by at most 10.8 ps, with 734 ps left, and hold by at most 2.5 ps at SS and 1.4 ps at FF, with 42 ps left, and no worst figure of the cluster. The views' condition is still unmet and stays open in ``signoff/pending``.
