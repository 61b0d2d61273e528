nfa_cluster_route_3: the cluster routed on the routed tile's views
==================================================================

``make cluster-route CLUSTER_TILE_TARGET=`` at commit e854011 (8 threads), from synthesis, on the views and GDS of nfa_tile_route_3. The run carries the fixes of nfa_cluster_route_2: hold repaired to 10 ps, slew and capacitance to 20% under the limits, and ``apb_penable`` listed as unread.

Clock tree
----------

The tree balanced the spine to the tile flops behind their clk pins, as the slow view gives them::

    [INFO FLW-0972] tile flops from 223.0 to 279.3 ps behind its clk pin, from build/nfa_tile/abstract/nfa_tile_slow.lib
    [INFO FLW-0974] spine flops 444.4 to 481.0 ps, tile pins 208.6 to 209.8 ps, tile flops about 460.4 ps
    [INFO FLW-0975] tile and spine flop middles 2.4 ps apart with 5 delay buffers added

Global routing again made the spine's clock nets later, and the hook lifted the early leaves and the tile pins to within 90 ps of the latest sink::

    [INFO FLW-0976] 226 leaf nets lifted by 798 buffers toward 503.3 ps, 90.0 ps below the latest sink
    [INFO FLW-0974] spine flops 513.4 to 581.8 ps, tile pins 299.7 to 314.0 ps, tile flops about 558.0 ps

Measured flat on the extracted layout of both levels (``make check-clock-tree``), every tile flop now lies between 549 and 610 ps from the port::

    clock_tree: 46760 sinks from 504.5 to 609.8 ps
    clock_tree: top 2744 sinks from 504.5 to 577.1 ps
    clock_tree: u_tile2 5502 sinks from 561.7 to 609.8 ps, first loads inside its clk pin at 312.4 ps
    CHECK clock_insertion_ps 609.8 600.0 FAIL
    CHECK clock_skew_ps 105.3 100.0 FAIL

The tiles' own skew is 48.0 ps each (bar 80 ps). The lift brings the tiles up to the late spine flops, which sets the insertion. The spine's own flops spread 73 ps after routing against 37 ps after the tree, so the cure is a tree whose spine leaves route as the tree builder estimated them, not a later lift.

Routing
-------

Global routing took 26.7 minutes with its repair and ended with no overflow (11.9% of all resources, M4 the fullest at 54.3%)::

    slow setup wns 12.9 tns 0.0, hold wns 14.1 tns 0.0 ps
    fast setup wns 248.1 tns 0.0, hold wns -4.2 tns -8.0 ps

Detailed routing took 33 minutes on 8 threads and ended clean (9,464, 1,303, 1,017, 15, 0 markers). The merged GDS has no orphan cells. The routed top has 14,161 cells, which with eight tiles of 25,478 makes 217,985.

Sign-off before the ECO
-----------------------

A sign-off run on this database (``-D cluster_odb=build/nfa_cluster/final/6_final.odb``) was stopped once its timing checks had reported, to free the machine for the ECO. Placement, grid, size, structure, design, equiv, macros, crossings, parasitics, corners and routing passed. The misses were small::

    fail slew/func/SS: 14 pins over; worst _13887_/D 0.4186 ns (at most 0.32), _10471_/B 0.396 ns (at most 0.32)
    fail output_setup/func/SS: -0.001301 ns (at least 0), u_core_reset.u_second/QN to m_axis_tdata[34]; 1 of 132 endpoints miss
    fail hold/func/SS: -0.014332 ns (at least 0), u_rx6.g_entry[3].stored[1]$_DFF_P_/QN to u_feed7.config_rdata[23]$_DFF_P_/SI; 2 of 6310 endpoints miss
    fail hold/func/FF: -0.009992 ns (at least 0), u_rx6.g_entry[3].stored[1]$_DFF_P_/QN to u_feed7.config_rdata[23]$_DFF_P_/SI; 10 of 6310 endpoints miss

Flat timing (``make check-flat-timing``) found the same hold misses and no others, with setup at +1.3 ps at SS. Hold buffers are 6.77% of the top's cell area and 2.08% of the tile's, and SLVT cells 5.4% of the top's and 7.7% of the whole cluster's.

.. list-table::
   :header-rows: 1

   * - figure
     - nfa_cluster_route_2
     - nfa_cluster_route_3
   * - setup worst slack, SS (top, by the tile's views)
     - -6.2 ps
     - -1.3 ps
   * - hold worst slack, SS and FF
     - -13.6 ps, -8.3 ps
     - -14.3 ps, -10.0 ps
   * - pins over the slew limit, SS
     - 31, worst 395 ps
     - 14, worst 419 ps
   * - flat setup and hold, SS and FF
     - -20.2 ps setup at SS, -18.8 ps hold at FF (on a later tile than its views)
     - +1.3 ps setup, -14.3 and -10.0 ps hold
   * - global and detailed routing
     - 14.8 and 48 minutes on 4 threads
     - 26.7 and 33 minutes on 8 threads
