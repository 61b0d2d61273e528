nfa_views_1: timing views with the constraints' variation and the cluster's edges, judged on the layout of release 1.0
=======================================================================================================================

The tile's and the cluster's timing views were written again and held to flat timing of the signed-off layout of release 1.0: the tile of ``nfa_tile_route_5`` with the netlist and SPEF of ``nfa_tile_signoff_5``, and the cluster of ``nfa_cluster_route_5`` (the ECO rounds of 72e0276) with the database, netlist and SPEF of ``nfa_cluster_signoff_4``. Nothing was rebuilt; only the views changed.

- Before, at commit 1a87fb7: ``make handoff`` from that database with the tile's views of release 1.0, then ``make check-views`` and ``make boundary-hold``. The views were written from the kit's Liberty as it is, with no driver and so an ideal edge at every port, and ``check-views`` compared them with a flat reference from which the derates were removed.
- Edges alone, at a draft of commit da9e504: the tile's views with the transitions of ``constraints/nfa_tile.view_transitions.tcl`` on their ports, still from the kit's Liberty as it is; ``make boundary-hold``.
- Variation without the wires, at commit da9e504: the tile's and the cluster's views from the derated Liberty, the cluster's constraints with a derate of 1.0 on the tile views; ``make check-views`` and ``make boundary-hold``.
- Whole views derated, at commit 77e9a5b: the wires' derate as well (``read_derated_spef``), the tile's views by ``make tile-views`` from ``nfa_tile_route_5``'s database, the cluster's by ``flow/nfa_cluster/views.tcl`` from ``nfa_cluster_signoff_4``'s; ``make check-views``, ``make boundary-hold``, ``make check-view-transitions`` and the two new bad inputs. The derate of 1.0 on the tile views that this needed in the cluster's constraints fails sign-off's sdc check (a derate under 5%), seen in ``make test`` at this commit (step ``cluster_early``).
- After, at commit ba4482b: each corner written twice, from the kit's Liberty and SPEF as they are and from the derated copies, and merged: delay arcs from the first, setup and hold checks from the second (``scripts/merge_view_checks.py``, 158 of 227 timing groups of the tile's view, 470 of 606 of the cluster's). The cluster's constraints derate the tile views like any cell again, and the views check's model session derates the views' delay arcs. The tile's views from ``nfa_tile_route_5``'s database with the steps of ``make tile-views``, the cluster's from ``nfa_cluster_signoff_4``'s with the steps of ``make handoff``; ``make check-views`` and ``make boundary-hold``.

The transition table itself was measured on this layout (``scripts/view_transitions.tcl`` at SS, TT and FF, ``make view-transitions``), so ``check-view-transitions`` reads 0.0 ps here at every corner; on a rebuilt cluster it measures how far the table still holds.

Hold at ``sym_byte`` at FF, view against flat
---------------------------------------------

``make boundary-hold``: the slack through the tile's fast view at the cluster's level, and flat through the same pins to the match SRAM address inside the tile, in ps. The flat figure does not depend on the views.

.. list-table::
   :header-rows: 1

   * - tile
     - flat
     - view before
     - difference
     - edges alone
     - difference
     - view after
     - difference
   * - u_tile0
     - 47.4
     - 68.0
     - +20.6
     - 64.5
     - +17.1
     - 46.2
     - -1.2
   * - u_tile1
     - 49.3
     - 70.2
     - +20.9
     - 66.6
     - +17.3
     - 48.4
     - -0.9
   * - u_tile2
     - 49.2
     - 69.1
     - +19.9
     - 65.5
     - +16.3
     - 47.2
     - -2.0
   * - u_tile3
     - 51.5
     - 70.9
     - +19.4
     - 67.8
     - +16.3
     - 49.6
     - -1.9
   * - u_tile4
     - 51.9
     - 72.9
     - +21.0
     - 69.7
     - +17.8
     - 51.4
     - -0.5
   * - u_tile5
     - 39.0
     - 61.9
     - +22.9
     - 58.4
     - +19.4
     - 40.1
     - +1.1
   * - u_tile6
     - 49.8
     - 71.9
     - +22.1
     - 68.7
     - +18.9
     - 50.5
     - +0.7
   * - u_tile7
     - 50.1
     - 70.2
     - +20.1
     - 67.0
     - +16.9
     - 48.8
     - -1.3

With the variation but not the wires' derate the differences were -0.7 to +2.3 ps; the whole derated views of 77e9a5b and the merged views of ba4482b give the same figures, since the check arcs are the same in both. The "before" column is also the bad input of ``make boundary-hold-bad`` (the view written with ``TILE_VIEW_BAD=1``), which fails as it must: ``CHECK boundary_hold 22.9 5 FAIL``. After: ``CHECK boundary_hold 2.0 5 PASS``.

Where the 20 ps came from, on ``u_tile5``'s path (OpenSTA's report of both sessions): flat, the tile's clock reaches the SRAM 162.8 ps after the trunk's tap, its hold check is 55.0 ps, and the address arrives 118.3 ps after the tile's pin, all with the constraints' derates (late 1.05 on the clock, 1.10 on the SRAM's check, early 0.95 on the data). Without them the same figures are about 155.0, 50.0 and 124.5 ps, 19.0 ps less hold, which is what the view of release 1.0 carried (8.5 ps of wire to the pin plus a check of 72.4 ps). The ideal edge at ``clk`` accounted for 3 to 4 ps of it: the fast view's hold check at ``sym_byte[0]`` went from 68.9 to 72.4 ps with the edges alone, and to 90.7 ps with the variation.

Views against flat, worst difference
------------------------------------

``make check-views``, tolerance 10 ps. Before, the reference left out the derates, as the views did; after, the reference keeps them, the views' checks carry them and the model session derates the views' delay arcs.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - before
     - after
   * - tile
     - SS, TT, FF
     - 1.0, 0.9, 0.9 ps, pass
     - 1.0, 1.0, 1.0 ps, pass
   * - cluster
     - SS
     - 12.1 ps, fail: clock-to-output ``scan_out[22]`` fall, model 591.7, flat 603.9 ps; 24 figures beyond 10 ps, all at tile scan outputs
     - 7.5 ps, pass: hold ``scan_in[14]`` fall, model -123.1, flat -130.6 ps; clock-to-output at most 4.4 ps (``m_axis_tdata[31]`` fall, 593.1 against 597.5 ps), and no tile scan output among the worst
   * - cluster
     - TT
     - 9.6 ps, pass (``scan_out[22]``)
     - 6.5 ps, pass (hold ``scan_in[14]``; clock-to-output 5.5 ps)
   * - cluster
     - FF
     - 8.2 ps, pass (``scan_out[22]``)
     - 6.4 ps, pass (clock-to-output ``m_axis_tdata[31]`` fall, 346.6 against 353.0 ps)

With the whole views derated (77e9a5b) the cluster read 7.5, 6.5 and 6.2 ps, and the tile 0.8 to 0.9 ps. With the variation but not the wires' derate the cluster read 8.0, 9.4 and 10.5 ps: at FF the clock-to-output at ``m_axis_tdata[39]`` was 10.5 ps early (323.4 against 333.9 ps), because the paths to the cluster's outputs run on long wires whose 5% the views then left out. That is why commit 77e9a5b scales the SPEF's resistances too.

Bad inputs
----------

- ``make boundary-hold-bad``: ``CHECK boundary_hold 22.9 5 FAIL`` (above).
- ``make check-view-transitions-bad``: the table with the range of ``clk`` at SS narrowed by 10 ps at each end, held to this layout's figures: ``CHECK view_transitions_SS 10.0 5 FAIL``, while TT and FF pass at 0.0 ps.

Logs of the sessions were kept in the build folder, which is not committed; the figures above are copied from them.
