nfa_tile_cts_2: SRAM chains that loaded the tree, and the address hold of the match SRAMs
===========================================================================================

The second complete ``make tile-cts`` gave each SRAM a short buffer chain of its own, fed from the ungated tree where the chain's arrival came nearest to 5 ps before the flop mean, and ordered the scan chains by clock leaf. The tree's own budget then failed::

    [INFO FLW-0953] g_match\[0\].u_match_ram.u_sram/clk on clk_regs through BUFx4_ASAP7_75t_L, BUFx12_ASAP7_75t_L, -4.4 ps from the flop mean
    [INFO FLW-0953] g_match\[1\].u_match_ram.u_sram/clk on clknet_leaf_32_clk through BUFx4_ASAP7_75t_L, BUFx4_ASAP7_75t_L, BUFx4_ASAP7_75t_L, BUFx12_ASAP7_75t_L, -15.4 ps from the flop mean
    FIGURE slow flops 5499, from 271.8 to 333.8 ps, mean 294.9 ps, spread 62.0 ps
    FIGURE fast hold worst slack -53.5 ps, total negative slack -565.1 ps
    FAIL flop spread 62.0 ps, over 60 ps

Each chain's first buffer stood beside its SRAM, so the wire back to the tree, up to 45 um, loaded the tree net. One chain hung on the delay buffers ahead of the ungated register tree and moved its 305 flops 10 ps later. The first buffer of a chain now stands at the tree net's nearest pin, so the wire loads the chain and no flop moves.

The hold that remained was all on ``sym_byte`` into the match SRAM address pins::

    0.0  138.5  clock network delay (propagated)
    0.0  138.5 v input external delay
   19.2  170.7 v place3151/Y (BUFx3_ASAP7_75t_L)
         164.2  clock network delay (propagated) at g_match[0].u_match_ram.u_sram/clk
  -53.5         slack (VIOLATED)

The input delay counts from the early arrival of the reference register at the fast corner and the SRAM checks at its late arrival, 26 ps apart, to which the SRAM's derated 55 ps hold and the 8 ps uncertainty add. The path needs about 89 ps of delay at the fast corner, while the 950 ps budget outside leaves it 44.7 ps of setup slack at the slow corner. The resizer's hold buffers (RVT BUFx2) cost about twice their fast delay at the slow corner, so it stopped. In a scratch session a BUFx4 at the pin and one at each SRAM left 92.5 ps (bank 0) and 68.7 ps (bank 1) of setup and -48.4 ps and -37.2 ps of hold. From the kit's tables, BUFx2 at a 5 ps input slew into 1.44 fF takes:

.. list-table::
   :header-rows: 1

   * - threshold
     - slow corner
     - fast corner
     - ratio
   * - LVT
     - 20.6 ps
     - 12.1 ps
     - 1.70
   * - RVT
     - 26.3 ps
     - 14.4 ps
     - 1.83
   * - SLVT
     - 17.3 ps
     - 10.8 ps
     - 1.61

The flow now buffers ``sym_byte`` itself (``flow/nfa_tile/symbol_hold.tcl``), with an SLVT trunk and branch buffer and SLVT BUFx2 delay cells spaced 5 um apart, added one at a time while the worse of the two slacks improves, and keeps these cells from later repair.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - nfa_tile_cts_3
   * - flop spread, slow corner
     - 62.0 ps
     - 52.6 ps
   * - setup worst slack, slow corner
     - +44.7 ps
     - -0.3 ps
   * - hold worst slack, fast corner
     - -53.5 ps
     - -3.7 ps
   * - hold buffers inserted by repair
     - 295, with the repair stopped on ``sym_byte``
     - 924, every endpoint but ``sym_byte`` repaired
