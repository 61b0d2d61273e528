nfa_tile_route_3: tile routed with the sym_byte budget corrected
================================================================

``make tile-views`` at commit 172da4b, from synthesis, on 8 threads. The run carries the fixes found by nfa_tile_signoff_1: clock gate delay buffers and their nets named apart, the ``sym_byte`` cells joined to the supplies before they are held, slew and capacitance repaired to 20% under Liberty's limits, and ``sym_byte`` timed with 200 ps outside instead of 950 ps.

With 1,012 ps inside the tile, the address hold cells are no longer squeezed between the two corners. Each address pin took five or six SLVT delay cells and stopped with hold and setup both well clear::

    [INFO FLW-0971] g_match\[0\].u_match_ram.u_sram/addr_in[7]: 6 delay cells, hold 16.0 ps, setup 706.3 ps
    [INFO FLW-0971] g_match\[1\].u_match_ram.u_sram/addr_in[7]: 5 delay cells, hold 17.0 ps, setup 718.0 ps

The worst setup path is now a register path inside the tile, and setup slack after the tree rose from +6.4 to +233.4 ps.

Global routing kept more of M2 and M3 free (``flow/nfa_tile/pre_global_route.tcl``). Demand moved up as intended, with no overflow::

    M2              129738         72294           55.72%             0 /  0 /  0
    M3              225110        114926           51.05%             0 /  0 /  0
    M4              207567         86658           41.75%             0 /  0 /  0
    M5              198166         25410           12.82%             0 /  0 /  0

It did not shorten detailed routing. The router again needed seven iterations and 1 h 56 min, with 10,297 markers after its first pass against 11,605 in nfa_tile_route_2::

    [INFO DRT-0199]   Number of violations = 10297.
    [INFO DRT-0199]   Number of violations = 1563.
    [INFO DRT-0199]   Number of violations = 1267.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:09:57, elapsed time = 01:55:35, memory = 9329.96 (MB), peak = 11414.63 (MB)

The flow's checks on the extracted tile::

    FIGURE slow flops 5499, from 270.8 to 318.8 ps, mean 289.7 ps, spread 48.0 ps
    FIGURE slow clk reaches the tree at 15.2 ps, flop mean 274.5 ps and insertion 303.7 ps after that
    FIGURE slow setup worst slack 184.5 ps, total negative slack 0.0 ps
    FIGURE fast hold worst slack 7.2 ps, total negative slack 0.0 ps
    FIGURE cells 25476, buffers 3226, utilization 59.4%
    clock checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - nfa_tile_route_2
     - nfa_tile_route_3
   * - setup worst slack, slow corner
     - +9.8 ps
     - +184.5 ps
   * - hold worst slack, fast corner
     - -8.0 ps (``sym_byte``)
     - +7.2 ps
   * - flop spread, slow corner
     - 52.5 ps
     - 48.0 ps
   * - SRAM clock pins from the flop mean, slow corner
     - -2.7 to +2.1 ps
     - -6.9 to -1.7 ps
   * - flop mean from the clk pin, without the driving cell
     - 268.4 ps
     - 274.5 ps
   * - detailed routing
     - 1 h 58 min, 7 iterations
     - 1 h 56 min, 7 iterations
   * - cells, utilization
     - 25,331, 59.2%
     - 25,476, 59.4%

The flop mean stays about 25 ps over the 250 ps that the specification plans from the tile pin, within the cluster's insertion budget. The views of this database are in ``build/nfa_tile/abstract`` and feed nfa_cluster_route_3. The sign-off run on it is nfa_tile_signoff_2.
