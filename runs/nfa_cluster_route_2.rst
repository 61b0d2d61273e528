nfa_cluster_route_2: first routed cluster, on the views of an earlier tile
=========================================================================

``make cluster-route CLUSTER_TILE=build/nfa_cluster/tile_routed CLUSTER_TILE_TARGET= TILE_GDS=build/nfa_cluster/tile_routed/6_final.gds`` at commit ae98f16 (4 threads), from synthesis. The tile views and GDS were a snapshot of nfa_tile_route_2, taken while the tile was routed again. The first attempt ran global routing twice, because ORFS's ``do-route`` starts with it; ``make cluster-route`` now starts at detailed routing (commit 52d34d0), and the run went on from the saved global route.

The hook after global routing took out the tree's delay buffers and lifted the early leaves and the tile pins to within 90 ps of the latest sink::

    [INFO FLW-0976] 235 leaf nets lifted by 815 buffers toward 501.0 ps, 90.0 ps below the latest sink
    [INFO FLW-0974] spine flops 506.7 to 552.8 ps, tile pins 315.9 to 322.1 ps, tile flops about 558.6 ps

Global routing ended with no overflow (12.2% of all resources, M4 the fullest at 54.7%). Repair at both corners left small misses on the routed estimate::

    slow setup wns -4.0 tns -4.0, hold wns -7.3 tns -21.2 ps
    fast setup wns 226.7 tns 0.0, hold wns -10.4 tns -21.0 ps

Detailed routing took 48 minutes on 4 threads and ended clean (9,260, 1,427, 874, 25, 3, 2, 2, 0 markers). The tile's GDS was merged with no orphan cells.

Sign-off
--------

``signoff run signoff/nfa_cluster.toml -j 4 -D tile=build/nfa_cluster/tile_routed -D tile_gds=build/nfa_cluster/tile_routed/6_final.gds --out build/signoff/nfa_cluster_runA``::

    SIGNOFF FAIL nfa_cluster (not signed off): 23 passed; failed: gatesim, structure, slack, clocks, electrical, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - slack
     - setup -6.2 ps at SS on ``m_axis_tdata[35]``; hold -13.6 ps at SS (``s0_axis_tdata[29]`` into the serializer), -8.3 ps at FF (22 scan inputs)
     - repair at global route to 5 ps of hold was not enough once routed; the margin is now 10 ps, and the ECO stage (nfa_cluster_eco_1) repairs on extracted parasitics
   * - electrical
     - 31 pins over 320 ps of slew at SS, worst 395 ps
     - slew and capacitance are now repaired to 20% under the limits
   * - clocks
     - clock slew 60.7 ps at TT on two pins (limit 60 ps)
     - the ECO stage sizes up the leaf buffer
   * - structure
     - ``apb_penable`` unread
     - the slave takes a transfer from ``apb_psel``; listed under ``[[allow]]`` with that reason
   * - gatesim
     - every test stopped at 3 ns on the report queue's credit check
     - the checks were armed before the core reset had passed the synchronizers; fixed in commits 89f1ffc and a37cf65, outside synthesis
   * - levels
     - the tile's run on record had failed
     - the tile's own sign-off must pass on the same GDS and RTL
   * - record
     - no row for the cluster in ``runs/signoff.csv``
     - the cluster's final run is made with ``--record``

Passed: placement, grid, routing, drc (on 168 of the die's 840 windows, 98 minutes), lvs (tile traced to its pins), parasitics, corners, power (2.78 mW for the top's own cells), ir (0.58% of VDD, limit 2.0%), equiv, rtl, crossings, macros, constrained, sdc, exceptions, coverage, bench and mutants.

The flat check on this top with the tile of nfa_tile_route_3, whose clock tree is about 20 ps longer than the views the top was balanced to, missed by 20.2 ps of setup at SS (merger clock gate enables) and 18.8 ps of hold at FF (configuration write data into the tiles). The run that replaces it, on that tile's own views, is nfa_cluster_route_3.
