nfa_cluster_cts_2: clock tree balanced to the tile's own tree
==============================================================

The tile views for this run were written by ``flow/nfa_cluster/tile_view.tcl`` (the steps of ``make cluster-tile-views``) from a copy of the tile flow's clock tree database of 17:21, ``build/nfa_tile/results/asap7/nfa_tile/base/4_cts.odb``. That tile tree had not passed the tile flow's own checks (flop spread 62 ps against 60, fast hold -53.5 ps), so it stands in only for the shape of the tile's clock. Its ``clk`` pin is one buffer, 9.8 fF, and the slow view puts its flops 222 to 283 ps behind the pin::

    [INFO FLW-0972] tile flops from 222.4 to 282.8 ps behind its clk pin, from .../build/nfa_cluster/tile_cts/nfa_tile_slow.lib

The flow was ``make -o tile-abstract cluster-grt CLUSTER_TILE=build/nfa_cluster/tile_cts``, twice, with the chains grouped by clock gate and a hold margin of 5 ps. The second run also took the power grid change of ``nfa_cluster_route_1``, which moves placement. The H-tree reaches the tile pins in 202 ps, and four delay buffers in front of the spine's tree bring its flops to the tiles' middle::

    [INFO FLW-0974] spine flops 324.8 to 398.0 ps, tile pins 214.3 to 215.3 ps, tile flops about 467.4 ps
    [INFO FLW-0975] tile and spine flop middles 9.5 ps apart after 4 delay buffers
    [INFO FLW-0974] spine flops 429.1 to 501.2 ps, tile pins 201.9 to 202.9 ps, tile flops about 455.0 ps

Setup needed no repair, and hold repair took a few hundred buffers instead of 2,220::

    slow setup wns 39.3 tns 0.0, hold wns 5.2 tns 0.0 ps
    fast setup wns 284.2 tns 0.0, hold wns 5.0 tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - nfa_cluster_cts_1
     - first run
     - second run
   * - tile views
     - placed abstract
     - tile tree of 17:21
     - tile tree of 17:21
   * - tile clock pins, slow corner
     - 451 ps
     - 202 ps
     - 202 ps
   * - spine flops after balancing
     - 452 to 488 ps
     - 428 to 484 ps
     - 429 to 501 ps
   * - tile flops, from the view
     - not known
     - 424 to 485 ps
     - 424 to 486 ps
   * - core domain span, estimate
     - not known
     - 61 ps
     - 77 ps
   * - hold buffers, top
     - 2,220 (8.4%)
     - 291 (1.2%)
     - 471
   * - setup WNS after repair, slow
     -
     -
     - +39.3 ps

Every figure here uses placement parasitics, which the global route of the same trees moved by 38 to 176 ps (``nfa_cluster_route_1``), so the balance is done again there. Not measured: flat insertion and skew through the tiles' netlists, which need routed parasitics of both levels.
