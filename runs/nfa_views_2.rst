nfa_views_2: the tile's transition table against the cluster of release 1.1
============================================================================

``make check-view-transitions`` in the last step of ``nfa_release_1_1`` measured, in ``sta`` one corner a session, the transitions that the released cluster delivers at each tile input over the eight tiles, and compared them with the table that the tile's views are written with (``constraints/nfa_tile.view_transitions.tcl``, measured on the cluster of ``nfa_cluster_signoff_4``, release 1.0). It failed at every corner::

    view_transitions_check: rst_n maximum rise at SS lies 48.4 ps outside the table
    view_transitions_check: rst_n maximum fall at SS lies 47.4 ps outside the table
    view_transitions_check: scan_en maximum rise at SS lies 10.3 ps outside the table
    view_transitions_check: scan_en maximum fall at SS lies 20.8 ps outside the table
    view_transitions_check: sym_byte[2] minimum rise at SS lies 7.6 ps outside the table
    view_transitions_check: sym_byte[7] minimum rise at SS lies 7.6 ps outside the table
    view_transitions_check: sym_stream maximum rise at SS lies 44.5 ps outside the table
    view_transitions_check: sym_stream maximum fall at SS lies 30.2 ps outside the table
    CHECK view_transitions_SS 48.4 5 FAIL
    CHECK view_transitions_TT 46.9 5 FAIL
    CHECK view_transitions_FF 46.0 5 FAIL

(eight more lines at SS for ``sym_byte[2]``, ``[6]`` and ``[7]``, from 5.4 to 7.2 ps, and the same ports at TT and FF). At SS ``rst_n`` reaches 387.8 ps rise and 355.9 ps fall at the slowest tile, against 339.4 and 308.5 ps in the table; ``sym_stream`` 301.9 ps against 257.4 ps; ``scan_en`` 197.2 ps against 186.9 ps. The clock pin and every other input lie within the table. These are the reset, the stream select and the scan enable, each one net fanned out from the spine to all eight tiles, and ``sym_byte``. The cluster rebuilt on the new views gives them slower edges than the cluster of release 1.0; the two were not compared net by net, because the release 1.0 database is no longer on this machine.

What the miss costs
-------------------

To bound the error, the same rounds were run ahead of the release build at the same commit's inputs, in a build folder of their own, and their database equals the released one in every recorded figure and check (the two cluster sign-off reports hold the same figures, run time aside, and the own checks print the same ``CHECK`` lines). On that build ``make view-transitions`` wrote a table from the cluster itself (``view_transitions_table: 81 ports at SS, TT and FF``; byte for byte the table that the release build's own measurement writes), and ``make tile-views`` wrote the tile's views from it. With those views:

- ``signoff run signoff/nfa_cluster.toml --only slack -D tile=...``: every slack figure of the cluster equal to ``nfa_cluster_signoff_5``'s (setup +29.1 ps at SS, hold +9.5 ps at FF, every mode and corner the same to 1 fs).
- ``scripts/view_pin_slack.tcl`` (worst setup and hold slack at each tile input over the eight tiles, the tile as its view in the extracted cluster) with the views of the release and with the new ones, at SS and FF: the largest moves are setup at ``rst_n`` at SS, 694.3 to 687.7 ps (-6.6 ps), at ``sym_stream`` at SS, 720.7 to 714.6 ps (-6.1 ps), and at ``rst_n`` at FF, -4.3 ps; hold moves by at most -1.4 ps (``sym_byte[2]`` and ``[7]`` at SS, 140 ps and more left), and at every other input by under 1.3 ps. ``scan_en`` has no timed check in functional mode.

So on this layout the miss moves the slack at the tile's inputs by at most 6.6 ps, on paths with more than 680 ps of setup slack and 27 ps of hold slack at FF, and no worst figure of the cluster. The views' condition is still unmet, and it stays open in ``signoff/pending`` (``view_transitions``). The transitions of ``rst_n`` and ``sym_stream`` exceed 320 ps, the slew limit that sign-off holds the cells to; the sign-off's electrical check passes on the cluster, and whether it judges a pin of a hardened block was not examined.

Convergence
-----------

The table and the cluster are made from each other: views written from a table, a cluster built on the views, a table measured on the cluster. A trial tested whether one more turn settles it: the table that ``make view-transitions`` writes on the release build (above) was committed on a trial branch that main does not hold (commit c3aca28, that file alone), and ``make signoff`` ran on a copy of the release build folder, so that the tile's views and everything after them were made again (from 17:17 UTC, 8 threads). The cluster came through the tree, global route (no overflow) and a clean detailed route, and its first ECO round (16 wire and driver buffers, 23 instances, 250 neighbour nets) then stopped the run: the router met a pin without an access point (DRT-1231 at ``u_feed5.sym_offset[7]``'s SE), the round's retry routed that net again, and the router then stayed at 749 violations through every later pass::

    detailed route attempt 1 stopped on pins without access points (u_feed5.sym_offset\[7\]$_DFF_P_/SE); 1 nets routed again
    [INFO DRT-0199]   Number of violations = 3442.
    [INFO DRT-0199]   Number of violations = 749.
    Error: eco.tcl, 384 detailed route left 749 violations

On that trial's routed database before its ECO rounds (sign-off's extraction by ``signoff run --only parasitics``), ``make check-view-transitions`` against the new table read::

    view_transitions_check: SS largest excess 53.8 ps (sym_offset[3] maximum rise)
    CHECK view_transitions_SS 53.8 5 FAIL
    CHECK view_transitions_TT 34.0 5 FAIL
    CHECK view_transitions_FF 23.1 5 FAIL

with 29 ports outside at SS, among them ``sym_byte``, ``sym_offset``, ``cfg_wdata[31]`` and ``rst_n``'s minimum. So one more turn does not settle the table: each rebuild of the cluster moves the edges at different tile inputs by tens of ps, and a table measured on one cluster does not hold for the next. The cure is a budget rather than a measurement: the cluster's constraints bound the transition at each tile input and the flow repairs to that bound, and the tile's views are written with the bounds. That has not been built. The trial's ECO round also shows a weakness of the ECO rounds: after a retry for a pin without an access point, the router can stay on hundreds of violations; it did not happen in the release build.
