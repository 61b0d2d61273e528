nfa_tile_synth_1: first synthesis at 128 states
===============================================

``make tile-synth`` on the tile RTL of commit 3a3d5d9, at the slow corner (``CORNER=WC``) with LVT first, RVT and SLVT allowed, no adder map, ``SYNTH_ARGS=-noabc`` and ``DFFHQx4`` kept out of use. ``STATES`` is the RTL default of 128.

The netlist has 23,876 standard cells and the three SRAMs. Every register mapped to ``DFFHQNx1``, so each one has an SDFH twin for the scan swap. The 133 clock gates are the RTL's own ``ICGx1_ASAP7_75t_R``.

::

    23879  4.8E+03 cells
     5498  1.6E+03   DFFHQNx1_ASAP7_75t_L
      133   34.905   ICGx1_ASAP7_75t_R
    Chip area for module '\nfa_tile': 4803.772520
      of which used for sequential elements: 1603.216800 (33.37%)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 23,876
   * - flip-flops
     - 5,498
   * - buffers
     - 1,876
   * - inverters
     - 2,437
   * - LVT, RVT, SLVT cells
     - 6,184, 14,465, 3,227
   * - SLVT share
     - 13.5%
   * - standard cell area
     - 3,352.6 um2
   * - SRAM area
     - 1,456.3 um2

The count is below the planned 26,000 as placed, which leaves room for the hold buffers and repair that placement and the clock tree add, so ``STATES`` stays at 128. With every flop at the area of its scan twin (5,498 x 0.0729 um2 more) the tile needs 5,245.6 um2, or 9,367 um2 of core at 56%. The floorplan takes 96.768 um (whole 0.432 um steps) by 96.66 um (whole row pairs).

Not checked here: timing, which is judged after placement.
