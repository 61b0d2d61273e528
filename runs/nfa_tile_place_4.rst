nfa_tile_place_4: committed flow on the tile RTL of commit 0f367ca
=================================================================

``make tile-place`` and ``make tile-early`` from the committed flow (commit 69f8883) on the tile RTL of commit 0f367ca, whose changes were comments and a lint waiver. Synthesis still moved, to 24,203 cells from 23,639, with no change of logic, so the tile's cell count carries a spread of a few percent from the source text alone. The same inputs give the same result: the placement inside ``make tile-abstract`` repeated nfa_tile_place_3 cell for cell.

::

    worst slack max 97.6
    [INFO FLW-0940] cells 23298, flops 5499, buffers 1046, SLVT 8.1%
    place checks passed
    PASS utilization 56.6% against 56%
    SIGNOFF PARTIAL nfa_tile (not signed off): 5 passed; not run: design, bench, ...

.. list-table::
   :header-rows: 1

   * - figure
     - nfa_tile_place_3 (RTL a5f91b1)
     - this run (RTL 0f367ca)
   * - synthesized cells, SLVT
     - 23,639, 14.3%
     - 24,203, 12.9%
   * - placed cells, buffers, SLVT
     - 22,784, 1,072, 9.2%
     - 23,298, 1,046, 8.1%
   * - setup WNS, worst slack
     - 0, +97.3 ps
     - 0, +97.6 ps
   * - worst slack between registers
     - +177 ps
     - +263 ps (select word to ``active[85]``)
   * - utilization, design area
     - 55.8%, 5,194 um2
     - 56.6%, 5,260 um2
   * - placer's congestion estimate
     - 1.07
     - 1.09

Hold and routing were not run.
