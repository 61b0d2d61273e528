nfa_cluster_place_1: first cluster placement around the tile abstract
=====================================================================

The cluster was synthesized, floorplanned and placed with ``make -o tile-abstract cluster-place CLUSTER_TILE=build/nfa_cluster/tile_snapshot``, on a copy of the tile abstract written for ``nfa_tile_place_3``. The copy kept the tile's views fixed while the tile flow was rebuilding them. All figures that involve the tile rest on that abstract and are estimates.

Synthesis gave 9,431 cells, eight of them the ``nfa_tile`` black boxes::

     9431 4.24E+04 cells
     2834  826.394   DFFHQNx1_ASAP7_75t_L
        4    1.516   DFFASRHQNx1_ASAP7_75t_R
       59   15.484   ICGx1_ASAP7_75t_R

The top's own 9,423 cells include 608 buffers from synthesis, which placement removes. The plan's estimate is about 10,000 and the specification's ceiling 20,000. With eight tiles of 22,784 placed cells each the cluster holds about 192,300 cells.

Global placement had already been seen to diverge while the flow was brought up on placeholder tile views, before the abstract existed. The overflow fell to 0.25 and then climbed back to 0.94 within 100 iterations::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The stream and report pins lie over the tiles, about 95 um from the nearest spine row, and their buffers were pulled into the tiles, where nothing can stand. Placement without the pins (``-skip_io``) converged, and so did placement with each port buffer fixed in the spine row nearest its pin. The flow now buffers the ports itself before global placement, fixes the buffers there, and releases them for repair and legalization. This run placed without a divergence.

Three faults showed in this run. The port buffers were ``HB3xp67`` cells, because ``buffer_ports`` ran before the dont-use list was set. ``scan_en`` reached its 2,901 loads straight from the port, because the functional constraints held it at 0 and neither buffering nor repair treated it as a signal. ``make cluster-early`` stopped at once::

    error run: a macro's lib has no entry for TT, typical or typical

Sign-off reads every macro at the typical corner too, and the tile flow writes slow and fast views only. ``nfa_cluster_place_2`` covers the three fixes.

Setup at the slow corner, with ideal clocks, all derates and the 38 ps uncertainty, had no negative path. The worst are the report outputs, at +74.6 ps, which run from the core reset synchronizer through the gate that holds ``m_axis_tdata`` low in reset. The worst path between registers (+338.6 ps) ends in the merger's output register, from the byte counter of stream 0. ``m_axis_tready`` reaches ``u_merger.in_flight`` through three gates, at +110.2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - top cells as placed (taps aside)
     - 10,070
   * - top cell area
     - 1,662.0 um2
   * - buffers, flip-flops
     - 1,210, 2,838
   * - SLVT cells
     - 7.1%
   * - setup WNS, TNS at SS
     - 0, 0 (worst +74.6 ps)
   * - setup at FF
     - worst +282.4 ps
   * - floorplan check
     - passed
   * - early sign-off
     - error, no typical view of the tile

Not run here: the clock tree, hold repair, global and detailed routing, and the top's scan chains, which are not stitched yet. The M5 to M8 and M8 to M9 via arrays take the cut pitches that the DRC deck needs by the kit's notes, but no DRC was run on them.
