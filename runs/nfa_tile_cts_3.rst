nfa_tile_cts_3: tile clock tree within its budget
==================================================

``make tile-cts`` from commit 7cd5c1e, rebuilt unchanged inside ``make tile-route``. Placement ran at both corners for the first time and gave 23,285 cells (8.1% SLVT, 56.5% utilization in the floorplan check). The tree builder used LVT BUFx4, BUFx8 and BUFx12 with the clock wires timed as M5 and no dummy loads, and made 937 clock cells. The hooks then clocked each SRAM through a buffer chain of its own, ordered the scan chains by clock leaf, read the constraints again with the tree built, buffered ``sym_byte`` for hold and repaired setup and hold at both corners::

    [INFO FLW-0953] g_match\[0\].u_match_ram.u_sram/clk on clknet_leaf_31_clk through BUFx4_ASAP7_75t_L, BUFx4_ASAP7_75t_L, BUFx4_ASAP7_75t_L, BUFx12_ASAP7_75t_L, -6.6 ps from the flop mean
    [INFO FLW-0953] u_report_queue.u_report_ram.u_sram/clk on clk_regs through BUFx4_ASAP7_75t_L, BUFx12_ASAP7_75t_L, -5.5 ps from the flop mean
    [INFO FLW-0961] scan chain 0 holds 1375 flops on 200 clock leaves
    [INFO FLW-0971] g_match\[0\].u_match_ram.u_sram/addr_in[0]: 4 delay cells, hold -1.5 ps, setup -3.0 ps
    [INFO FLW-0971] g_match\[1\].u_match_ram.u_sram/addr_in[0]: 3 delay cells, hold -2.4 ps, setup 5.7 ps
    [INFO RSZ-0032] Inserted 924 hold buffers.
    FIGURE slow clk reaches the tree at 21.9 ps, flop mean 271.9 ps and insertion 302.4 ps after that
    clock checks passed

The figures below are at the slow corner with placement parasitics, all derates and the constraints' BUFx4 driver on ``clk``, which takes the first 21.9 ps (9.3 ps at the fast corner).

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
     - budget
   * - flop mean from the clk pin
     - 271.9 ps
     - 155.3 ps
     - about 250 ps
   * - latest flop from the clk pin
     - 302.4 ps
     - 174.1 ps
     -
   * - flop spread
     - 52.6 ps
     - 32.4 ps
     - 60 ps
   * - SRAM clock pins from the flop mean
     - -8.0, -5.7, -5.1 ps
     - -2.7, +0.1, +0.3 ps
     - within 20 ps
   * - skew with the SRAM clock pins
     - 52.6 ps
     - 32.4 ps
     - 80 ps
   * - setup worst slack, TNS
     - -0.3 ps, -0.3 ps
     - +88.3 ps
     -
   * - hold worst slack, TNS
     - +29.1 ps
     - -3.7 ps, -32.5 ps
     -

The flop mean lies 22 ps over the tile's planned 250 ps. Behind each of the 133 clock gates the tree builder puts two levels of buffers, about 30 ps each, and the gate itself takes 28 ps. In a scratch session BUFx12 and BUFx16f alone brought the mean to 259 ps (281 ps with the driver) for 120 um2 more clock cells, which the utilization cannot spare. With the plan's 250 ps at the top, the cluster's insertion would be about 520 ps against the 600 ps limit.

Only ``sym_byte`` misses, by a few ps in setup or in hold on each of its 16 SRAM pins. Its hold needs about 89 ps of delay at the fast corner (the SRAM's derated 55 ps, the 8 ps uncertainty and 26 ps between the reference register's early arrival and the SRAM clock's late one), and the cells that give it take about 1.8 times as long at the slow corner, where the 950 ps budget outside leaves the path about 180 ps. The delay cells stop where the worse of the two slacks is least.

Area grew from 5,259 um2 placed to 5,497 um2 (59.1% of the core): 168 um2 of clock cells, 67 um2 of hold buffers (377 of them on SI pins, 547 on inputs from the spine and on flop paths), and the SRAM clock chains and ``sym_byte`` cells.
