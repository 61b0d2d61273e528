nfa_tile_route_2: first routed tile
===================================

``make tile-route`` with the SRAMs on M4 tracks, on the tree of nfa_tile_cts_4. Global routing on M2 to M5 ended with no overflow, after three extra iterations, and its repair could not mend ``sym_byte``::

    M2              182705         93370           51.10%             0 /  0 /  0
    M3              269746        123540           45.80%             0 /  0 /  0
    M4              207567         66891           32.23%             0 /  0 /  0
    M5              198166         12741            6.43%             0 /  0 /  0
    Total           858184        296542           34.55%             0 /  0 /  0
    [INFO FLW-0009] Clock core_clk slack -21.203

Placement had again stopped at an estimated congestion of 1.09 (``GPL-0056 Minimum observed routing congestion: 1.0930``, ``could not reach target``). The placer's estimate spreads each net's demand over its bounding box on M2 to M5, and counts it against the capacity left where the SRAMs block M1 to M4. Of the 3,384 bins of 0.57 um over 100% in the estimate of the placed tile, 3,368 lie inside the three SRAMs, 10 in the report SRAM's halo and 6 in the rest of the core. Global routing, which takes its wires around and over the SRAMs, found no overflow in any bin, so the floorplan, pins, halos and density were left as they were.

Detailed routing took 1 h 58 min on 8 threads and seven iterations, most of its markers on M2 (3,702 end-of-line keep-outs and 1,180 shorts after the first)::

    [INFO DRT-0199]   Number of violations = 11605.
    [INFO DRT-0199]   Number of violations = 1879.
    [INFO DRT-0199]   Number of violations = 1494.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 172619 um.
    Total number of vias = 316912.

The flow's checks on the extracted tile (one set of OpenRCX rules, read at each corner)::

    FIGURE slow flops 5499, from 254.6 to 307.1 ps, mean 282.7 ps, spread 52.5 ps
    FIGURE slow clk reaches the tree at 14.2 ps, flop mean 268.4 ps and insertion 292.9 ps after that
    FIGURE slow setup worst slack 9.8 ps, total negative slack 0.0 ps
    FIGURE fast hold worst slack -8.0 ps, total negative slack -68.4 ps
    clock checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement parasitics)
     - routed and extracted
   * - setup worst slack, slow corner
     - +6.4 ps
     - +9.8 ps
   * - hold worst slack, fast corner
     - -3.0 ps
     - -8.0 ps (``sym_byte``)
   * - flop spread, slow corner
     - 45.8 ps
     - 52.5 ps
   * - SRAM clock pins from the flop mean, slow corner
     - -6.6 to -1.5 ps
     - -2.7 to +2.1 ps
   * - flop mean and latest flop from the clk pin, slow corner
     - 281.2 ps, 300.9 ps
     - 268.4 ps, 292.9 ps
   * - cells, utilization
     - 25,317, 59.2%
     - 25,331, 59.2%

The full sign-off on this database is nfa_tile_signoff_1.
