nfa_tile_cts_4: the tree on the raised SRAMs, and early clock gates
=====================================================================

Raising the SRAMs onto M4 tracks (nfa_tile_route_1) moved the placement, and the tree built on it failed the tile's flop spread before any repair::

    [INFO FLW-0951] tree: 5499 flops from 259.8 to 322.1 ps, mean 301.6 ps at the slow corner
    FIGURE slow flops 5499, from 259.8 to 322.1 ps, mean 301.8 ps, spread 62.3 ps
    FAIL flop spread 62.3 ps, over 60 ps

Grouped by their leaf net, the eight earliest leaves all belonged to the smallest configuration words (``g_word[113]`` to ``g_word[125]``, 13 to 18 flops each), whose trees under their clock gate have one level of buffers where the other words have two. The latest flops sat at 321 to 322 ps on leaves of the larger words and of the ungated register tree, with the 99th percentile at 321.3 ps and the 1st at 261.9 ps.

After the tree is built, the flow now puts a BUFx8 after every clock gate whose earliest flop lies more than 50 ps before the latest flop, and checks once more. Eight gates took one::

    [INFO FLW-0957] 8 clock gates delayed by a BUFx8
    [INFO FLW-0951] with the early gates delayed: 5499 flops from 276.3 to 322.1 ps, mean 302.3 ps at the slow corner
    FIGURE slow clk reaches the tree at 21.2 ps, flop mean 281.2 ps and insertion 300.9 ps after that
    clock checks passed

The figures are at the slow corner with placement parasitics, all derates and the constraints' BUFx4 driver on ``clk``, which takes the first 21.2 ps (9.1 ps at the fast corner).

.. list-table::
   :header-rows: 1

   * - figure
     - first run (failed)
     - after the delays, slow corner
     - after the delays, fast corner
     - budget
   * - flop mean from the clk pin
     - 280.4 ps
     - 281.2 ps
     - 160.1 ps
     - about 250 ps
   * - flop spread
     - 62.3 ps
     - 45.8 ps
     - 27.3 ps
     - 60 ps
   * - SRAM clock pins from the flop mean
     - -5.9, -5.4, -0.8 ps
     - -6.6, -6.1, -1.5 ps
     - -3.0, -1.5, +1.7 ps
     - within 20 ps
   * - skew with the SRAM clock pins
     - 62.3 ps
     - 45.8 ps
     - 27.3 ps
     - 80 ps
   * - setup worst slack
     - +7.0 ps
     - +6.4 ps
     - +90.5 ps
     -
   * - hold worst slack, TNS
     - -9.8 ps, -87.2 ps (fast)
     - +23.8 ps
     - -3.0 ps, -30.3 ps
     -
   * - hold buffers
     -
     - 1,014
     -
     -
   * - cells, utilization
     - 25,384, 59.3%
     - 25,317, 59.2%
     -
     -

The hold that remains is on ``sym_byte`` into the match SRAM address pins, as in nfa_tile_cts_3.
