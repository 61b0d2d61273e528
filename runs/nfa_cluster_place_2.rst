nfa_cluster_place_2: buffered scan_en and the early sign-off
============================================================

This run took the three fixes that ``nfa_cluster_place_1`` called for and ran through the make targets (``make -o tile-abstract cluster-place``, then ``cluster-check-floorplan``, ``cluster-check-floorplan-bad`` and ``cluster-early``). The tile abstract was the one written for ``nfa_tile_place_4``, and ``-o`` kept make from rebuilding the tile while its flow was still changing. Figures that involve the tile are estimates.

The flow sets ``NFA_SCAN_FREE``, so that the functional constraints leave ``scan_en`` free while the flow runs, with a 250 ps input budget. Sign-off still holds it at 0. Its 2,900 loads now hang on 78 buffers, seven levels deep with at most 85 loads on a net. The floorplan's own timing repair saw the unbuffered net first::

    [INFO RSZ-0099] Repairing 2893 out of 2893 (100.00%) violating endpoints...
    [WARNING RSZ-0062] Unable to repair all setup violations.

Global placement then buffered it, and the placed database has no negative path. The port buffers are now plain ``BUFx2`` cells::

    [INFO RSZ-0027] Inserted 233 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 96 BUFx2_ASAP7_75t_L output buffers.

``make cluster-tile-typical`` writes the tile's typical view from the placed tile, in the way the tile flow writes its slow and fast views, and the early sign-off reads it::

    PASS  constrained  19 of 19 items passed, 38 s
            note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
    PASS  exceptions   3 of 3 items passed, 38 s
    PASS  sdc          21 of 21 items passed, 38 s
    SIGNOFF PARTIAL nfa_cluster (not signed off): 5 passed; ...

The floorplan check passed on the placed database, and failed on the copy with ``u_tile5`` turned upright, with ``FAIL u_tile5 is R0, not MX`` and one line for each of its 148 signal pins.

The worst setup paths are still the report outputs, now at +93.9 ps, through the reset gate of ``m_axis_tdata`` and a ``BUFx2`` in place of the ``HB3xp67``. The hold figures are from before any hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - nfa_cluster_place_1
     - this run
   * - top cells as placed (taps aside)
     - 10,070
     - 10,087
   * - top cell area
     - 1,662.0 um2
     - 1,661.6 um2
   * - buffers, flip-flops
     - 1,210, 2,838
     - 1,227, 2,838
   * - SLVT cells
     - 7.1%
     - 7.0%
   * - ``scan_en`` loads on the port net
     - 2,901
     - 1 buffer (78 in its tree)
   * - setup WNS, TNS at SS
     - 0, 0 (worst +74.6 ps)
     - 0, 0 (worst +93.9 ps)
   * - setup at FF
     - worst +282.4 ps
     - worst +297.0 ps
   * - early sign-off
     - error, no typical view of the tile
     - SIGNOFF PARTIAL

With eight tiles of 23,298 placed cells each the cluster holds about 196,500 cells. Not run here: the clock tree, hold repair, routing, DRC on the supply vias, and stitching of the top's chains. The crossing entries in the configuration wait for a full run on a routed database, since the early run does not judge them.
