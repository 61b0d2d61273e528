nfa_tile_cts_1: SRAM clocks on a far leaf, and scan links that took 4,027 hold buffers
========================================================================================

The first complete ``make tile-cts`` built the tree with LVT buffers and CTS wires timed as M5, took the three SRAM clock pins off the clock before the tree builder ran, and then joined each SRAM to the nearest ungated leaf whose flops lay within 10 ps of the flop mean. Only one leaf qualified, 21 to 47 um from the SRAMs, and all three SRAMs went onto it::

    [INFO FLW-0951] 5499 flops from 273.8 to 327.8 ps, mean 302.2 ps at the slow corner
    [INFO FLW-0954] g_match\[0\].u_match_ram.u_sram/clk at 394.9 ps, +92.7 ps from the flop mean
    [INFO FLW-0954] g_match\[1\].u_match_ram.u_sram/clk at 411.6 ps, +109.4 ps from the flop mean
    [INFO FLW-0954] u_report_queue.u_report_ram.u_sram/clk at 390.4 ps, +88.2 ps from the flop mean
    [INFO RSZ-0046] Found 2798 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4027 hold buffers.

The SRAMs' 25 fF clock pins and the wire to them made the leaf 90 to 110 ps late. The hold repair then ran out on the SRAM address inputs (-82.4 ps left on ``addr_in[6]`` of bank 1) and added 5.4% of cell area.

Tracing the 4,027 buffers to their loads put 2,543 of them on SI pins. The chains were stitched by location after global placement, so two flops next to each other in a chain mostly sit on different clock gates. In a scratch session on this database with the hold buffers removed, the SI hold slack at the fast corner was below 0 ps on 475 links and between 0 and 10 ps (the flow's hold margin) on 2,058. Ordering each chain by clock leaf instead, with the leaves in the order of their middle flop along the old chain, left 67 links below 0 ps and 315 between 0 and 10 ps, and the four chains' wire grew from 16,984 um to 18,510 um.

The tree builder also added 415 dummy loads. Built again in scratch sessions without them (``-dont_use_dummy_load``), the tree had 937 clock cells (168 um2) instead of 1,354 (217 um2) and the same spread, 52.6 ps against 53.0 ps. Larger sink clusters (40 sinks, 100 um) widened the spread to 78.7 ps, and BUFx12 and BUFx16f alone narrowed it to 41.8 ps for 288 um2.

The flow now gives each SRAM a buffer chain of its own, tuned to the flop mean (nfa_tile_cts_2), orders the chains by clock leaf after the tree is built, and leaves the dummy loads out.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - nfa_tile_cts_3
   * - SRAM clock pins from the flop mean, slow corner
     - +88 to +109 ps
     - -8.0 to -5.1 ps
   * - SI links under the 10 ps hold margin before repair
     - 2,533
     - 382 (scratch session above)
   * - hold buffers
     - 4,027
     - 924
   * - hold buffers on SI pins
     - 2,543
     - 377
   * - clock cells
     - 1,354
     - 937

Nothing after the tree was run on this database.
